# Counts the hold buffer chains of a database by the kind of endpoint they
# reach: the first hold buffer of each chain is followed through hold buffers
# and logic, at most eight cells deep, to register, gate and SRAM pins.
#   HOLD_DB=build/iba/4_1_cts.odb openroad -exit -no_init scripts/clock/hold_endpoints.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_endpoint {master} {
  return [expr {[string match SDF* $master] || [string match fakeram* $master] || [string match ICG* $master]}]
}

set chains 0
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue

  # Chain heads only
  set fed_by_hold 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match hold* [[$driver getInst] getName]]} { set fed_by_hold 1 }
    }
  }
  if {$fed_by_hold} continue
  incr chains

  set frontier [list $inst]
  set found {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal]} continue
          set master [[[$sink getInst] getMaster] getName]
          if {[is_endpoint $master]} {
            regsub {_ASAP7.*} $master {} master
            lappend found "$master/[regsub {\[.*} [[$sink getMTerm] getName] {}]"
          } else {
            lappend next [$sink getInst]
          }
        }
      }
    }
    set frontier [lrange [lsort -unique $next] 0 49]
  }
  foreach endpoint [lsort -unique $found] { dict incr counts $endpoint }
}
if {!$chains} { error "no hold buffer in $::env(HOLD_DB)" }
puts "hold buffer chains: $chains"
foreach {endpoint count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-28s %6d" $endpoint $count]
}
