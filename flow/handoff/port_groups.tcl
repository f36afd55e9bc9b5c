# Port groups as the functional constraints budget them

set port_groups {
  west_inputs   input  core_clk west_*
  west_outputs  output core_clk west_*
  east_inputs   input  core_clk east_*
  east_outputs  output core_clk east_*
  reg_inputs    input  reg_clk  reg_*
  reg_outputs   output reg_clk  reg_*
}

proc group_ports {direction pattern} {
  set ports {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq $direction && $name ni {reg_clk reg_rst_n}} {
      lappend ports $port
    }
  }
  return $ports
}
