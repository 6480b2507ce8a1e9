# Port groups of the top-level check

# Group name, direction and port patterns, one interface to a group
set port_groups {
  ing_inputs   input  {ing_valid ing_last ing_data* ing_desc*}
  ing_ready    output {ing_ready}
  eg_outputs   output {eg_valid eg_hdr* eg_desc*}
  eg_credit    input  {eg_credit}
  eqm_drop     input  {eqm_drop*}
  ahb_inputs   input  {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}
  ahb_outputs  output {hreadyout hresp hrdata*}
  scan_inputs  input  {scan_in*}
  scan_outputs output {scan_out*}
}

# Worst slack of each group on one side (max or min), as rows of group, port, slack, timed and all
# ports. A port that no path reaches counts among all but not among the timed ones.
proc port_group_slacks {side} {
  global port_groups
  set rows {}
  foreach {group direction patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    set worst ""
    set worst_port "-"
    set timed 0
    foreach port $ports {
      if {[get_property $port direction] ne $direction} {
        error "port groups: [get_full_name $port] of $group is not an $direction"
      }
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || [string match -nocase "*inf*" $slack] || abs($slack) > 1e20} {
        continue
      }
      incr timed
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_port [get_full_name $port]
      }
    }
    lappend rows [list $group $worst_port [expr {$worst eq "" ? "-" : [format %.2f $worst]}] $timed [llength $ports]]
  }
  return $rows
}

# Slack of every timed port on one side, by name
proc port_slacks {side} {
  set slacks {}
  foreach port [get_ports *] {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && ![string match -nocase "*inf*" $slack] && abs($slack) <= 1e20} {
      dict set slacks [get_full_name $port] $slack
    }
  }
  return $slacks
}
