# ROUTE ONLY WHAT THE ECO CHANGED
# The detailed router has no incremental mode: on a routed database its first
# pass rips up and routes every net again over the whole die (runs E1 to E3:
# the same time and memory as a full route). Here every net that keeps its
# wires is frozen for the route: its wire is detached from the net and copied
# as special wiring, which the router takes as fixed shapes and does not
# route. Its global-route guides are set aside too, since the router reads the
# guides of special nets and stops (DRT-0218) on guides that no pin of its own
# joins. The router then routes only the nets that have no wires. Afterwards
# the copies are deleted, and each wire and its guides go back to the net
# unchanged.

# Removes a net's guides and returns them as a list of layer, via layer, box
# and congestion flag.
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  $net clearGuides
  return $guides
}

proc put_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}

# Freezes every signal net that has a wire. Returns the number of nets.
proc freeze_routed_nets {block} {
  set ::eco_frozen {}
  array unset ::eco_guides
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set xy [$shape getViaXY]
          odb::dbSBox_create $swire $via [lindex $xy 0] [lindex $xy 1] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_detach $wire
    $net setSpecial
    set ::eco_guides([$net getName]) [take_guides $net]
    lappend ::eco_frozen $net $wire $swire
  }
  puts "eco: [expr {[llength $::eco_frozen] / 3}] routed nets frozen as $shapes fixed shapes"
  return [expr {[llength $::eco_frozen] / 3}]
}

# Gives one frozen net back to the router: its copy and its old wire are deleted.
proc release_frozen_net {net} {
  set index [lsearch -exact $::eco_frozen $net]
  if {$index < 0 || $index % 3} { return 0 }
  lassign [lrange $::eco_frozen $index [expr {$index + 2}]] net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  odb::dbWire_attach $wire $net
  odb::dbWire_destroy $wire
  put_guides $net $::eco_guides([$net getName])
  unset ::eco_guides([$net getName])
  set ::eco_frozen [lreplace $::eco_frozen $index [expr {$index + 2}]]
  return 1
}

# Deletes the copies and gives each frozen net its own wire back. A net that
# the router gave a wire of its own after all is an error.
proc thaw_frozen_nets {} {
  set count 0
  foreach {net wire swire} $::eco_frozen {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { error "eco: frozen net [$net getName] was routed" }
    odb::dbWire_attach $wire $net
    put_guides $net $::eco_guides([$net getName])
    incr count
  }
  set ::eco_frozen {}
  array unset ::eco_guides
  puts "eco: $count frozen nets have their own wires again"
  return $count
}
