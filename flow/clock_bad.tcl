# A clock tree with one flop taken off its branch

source flow/setup.tcl
read_db $build/cts/$design.odb

# Move the ing_ready flop of clk onto the clock port's own net, ahead of the whole tree
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set flop [$block findInst {u_ingress.ing_ready$_DFF_P_}]
if {$flop eq "NULL"} {
  error "clock bad: no ing_ready flop"
}
set iterm [$flop findITerm CLK]
$iterm disconnect
$iterm connect $root
puts "clock bad: [$flop getName] moved onto [$root getName]"

write_db $build/clock_bad.odb
