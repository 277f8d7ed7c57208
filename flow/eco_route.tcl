# ECO 1, routing part: only the ECO's nets are routed. The router would otherwise move
# neighbouring wires and clock trunks, and neither a fixed wire type nor dont_touch stops it,
# so this scratch session from the patched DEF turns every other routed net into a special
# net whose wires are special wires. The router takes those as obstructions. Only the ECO
# nets' wiring is kept from here: flow/eco_splice.py copies it into the patched DEF.

foreach lef $::env(TNR_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(TNR_ECO_PATCHED_DEF)
set block [ord::get_db_block]

set eco_nets {}
set input [open $::env(TNR_ECO_NETS)]
foreach name [split [string trim [read $input]] \n] {
  dict set eco_nets $name 1
}
close $input

# Held nets
set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $eco_nets [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held, [dict size $eco_nets] to route"

# Routing of the ECO nets
# They stay below the layers that the frozen check holds unchanged.
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(TNR_ECO_MIN_LAYER)-$::env(TNR_ECO_MAX_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(TNR_ECO_MIN_LAYER) -top_routing_layer $::env(TNR_ECO_MAX_LAYER) \
  -output_drc $::env(TNR_ECO_DRC) -verbose 1

set unrouted {}
dict for {name value} $eco_nets {
  set net [$block findNet $name]
  if { [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted $name
  }
}
if { [llength $unrouted] } {
  utl::error FLW 1110 "ECO route: [llength $unrouted] nets unrouted, such as [lrange $unrouted 0 4]"
}
write_def $::env(TNR_ECO_ROUTED_DEF)
