# WIRES AS TEXT
# The ECO's route runs in a session of its own, read from DEF (eco_route.tcl),
# since the router crashed writing access points back into the routed
# database (run E4). The routed nets' wires then go back into the ECO's own
# database by replaying each wire's encoding: wire_ops writes a wire as a list
# of operations with layers, vias and pins by name, and put_wire_ops builds
# the same wire on the net of that name in another database.

proc wire_ops {wire} {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set ops {}
  while {1} {
    set op [$dec next]
    set jid [$dec getJunctionId]
    switch $op {
      0 - 1 - 2 - 3 {
        set rule ""
        if {[$dec peek] == 11} {
          $dec next
          set r [$dec getRule]
          if {$r ne "NULL"} { set rule [[$r getNonDefaultRule] getName] }
        }
        set type [$dec getWireType]
        switch $op {
          0 { lappend ops [list path [[$dec getLayer] getName] $type $rule] }
          1 { lappend ops [list junction [$dec getJunctionValue] $type $rule] }
          2 { lappend ops [list short [$dec getJunctionValue] [[$dec getLayer] getName] $type $rule] }
          3 { lappend ops [list vwire [$dec getJunctionValue] [[$dec getLayer] getName] $type $rule] }
        }
      }
      4 { lappend ops [list point $jid {*}[$dec getPoint]] }
      5 { lappend ops [list point_ext $jid {*}[$dec getPoint_ext]] }
      6 { lappend ops [list via $jid [[$dec getVia] getName]] }
      7 { lappend ops [list tech_via $jid [[$dec getTechVia] getName]] }
      8 {
        # The decoder's getRect takes references, which Tcl cannot pass; its
        # four offsets are the wire's data from the operation on.
        set rect [list rect]
        for {set k 0} {$k < 4} {incr k} { lappend rect [$wire getData [expr {$jid + $k}]] }
        lappend ops $rect
      }
      9 { lappend ops [list iterm [[[$dec getITerm] getInst] getName] [[[$dec getITerm] getMTerm] getName]] }
      10 { lappend ops [list bterm [[$dec getBTerm] getName]] }
      12 { break }
      default { error "wire_ops: opcode $op is not handled" }
    }
  }
  return $ops
}

# Finds a layer rule of a non-default rule by the rule's name, or none.
proc splice_rule {block name layer} {
  if {$name eq ""} { return "" }
  set ndr [$block findNonDefaultRule $name]
  if {$ndr eq "NULL"} { error "put_wire_ops: no non-default rule $name" }
  set rule [$ndr getLayerRule $layer]
  if {$rule eq "NULL"} { error "put_wire_ops: rule $name has no layer [$layer getName]" }
  return $rule
}

proc put_wire_ops {net ops} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  if {[$net getWire] ne "NULL"} { error "put_wire_ops: net [$net getName] has a wire already" }
  set wire [odb::dbWire_create $net]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set layer NULL
  foreach op $ops {
    set args [lassign $op kind]
    switch $kind {
      path {
        lassign $args lname type rule
        set layer [$tech findLayer $lname]
        set r [splice_rule $block $rule $layer]
        if {$r eq ""} { $enc newPath $layer $type } else { $enc newPath $layer $type $r }
      }
      junction {
        lassign $args jct type rule
        # The junction's layer is that of the point or via it branches from.
        set layer $jlayer($jct)
        set r [splice_rule $block $rule $layer]
        if {$r eq ""} { $enc newPath $jmap($jct) $type } else { $enc newPath $jmap($jct) $type $r }
      }
      short - vwire {
        lassign $args jct lname type rule
        set layer [$tech findLayer $lname]
        set r [splice_rule $block $rule $layer]
        set cmd [expr {$kind eq "short" ? "newPathShort" : "newPathVirtualWire"}]
        if {$r eq ""} { $enc $cmd $jmap($jct) $layer $type } else { $enc $cmd $jmap($jct) $layer $type $r }
      }
      point {
        lassign $args jid x y
        set jmap($jid) [$enc addPoint $x $y]
        set jlayer($jid) $layer
      }
      point_ext {
        lassign $args jid x y ext
        set jmap($jid) [$enc addPoint $x $y $ext]
        set jlayer($jid) $layer
      }
      via - tech_via {
        lassign $args jid vname
        if {$kind eq "via"} {
          set via [$block findVia $vname]
          if {$via eq "NULL"} { error "put_wire_ops: no via $vname" }
          set jmap($jid) [$enc addVia $via]
          set layer [$via getTopLayer]
        } else {
          set via [$tech findVia $vname]
          if {$via eq "NULL"} { error "put_wire_ops: no via $vname" }
          set jmap($jid) [$enc addTechVia $via]
          set layer [$via getTopLayer]
        }
        set jlayer($jid) $layer
      }
      rect { $enc addRect {*}$args }
      iterm {
        lassign $args iname mname
        set inst [$block findInst $iname]
        if {$inst eq "NULL"} { error "put_wire_ops: no instance $iname" }
        $enc addITerm [$inst findITerm $mname]
      }
      bterm { $enc addBTerm [$block findBTerm [lindex $args 0]] }
      default { error "put_wire_ops: unknown operation $kind" }
    }
  }
  $enc end
  return $wire
}
