# Clock tree with a weak leaf buffer, for the clock-slew check's bad case

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Swap the clock leaf buffer with the most sinks to the smallest buffer of the kit
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chosen ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set sinks [llength [[$iterm getNet] getITerms]]
      if {$sinks > $most} {
        set most $sinks
        set chosen $inst
      }
    }
  }
}
if {$chosen eq ""} {
  error "clock slew bad case: no clock leaf buffer found"
}
puts "clock slew bad case: [$chosen getName] ([[$chosen getMaster] getName], [expr {$most - 1}] sinks) becomes BUFx2_ASAP7_75t_L"
$chosen swapMaster $weak
write_db $::env(CLOCK_BAD_DB)
