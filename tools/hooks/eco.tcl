# Layout tool commands of the metal-only fixes

# Every shape of a routed net's wire, in wire order, as {LAYER_OR_VIA X0 Y0 X1 Y1 VIA}. OpenROAD's Tcl
# has no wire shape iterator; there, walk the wire with odb::dbWireDecoder.
proc wire_shape_list {wire} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set shapes {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lappend shapes [list [[$shape getTechVia] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 1]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
    }
  }
  return $shapes
}

# Count the opens, dead ends and loops of the routed wires. OpenROAD has no such check.
proc count_wiring_faults {} {
  return [check_wiring]
}

# Count the router's rule violations on the whole die, routing nothing, with a report. With
# OpenROAD, use drt::check_drc.
proc count_router_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 1
  return [detailed_route_num_drvs]
}
