# PORT NET NAMES
# The top's scan output gates moved each scan_out port onto a new net, and the net that the port left
# kept the port's name. write_verilog then names an internal net like the port, which shorts the
# chain's last buffer to the port in the netlist. Every such net is renamed after its driver.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set driver [$net getFirstOutput]
  set new_name "[expr {$driver eq "NULL" ? "unused" : [[$driver getInst] getName]}]_to_[regsub -all {\W} [$bterm getName] _]"
  $net rename $new_name
  incr renamed
}
utl::info FLW 957 "$renamed internal nets named like a port renamed."
