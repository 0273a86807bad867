# INPUTS
if {![info exists ::env(HOLD_DB)] || $::env(HOLD_DB) eq ""} { error "hold classes: set HOLD_DB to a database" }
set database $::env(HOLD_DB)
if {![file readable $database]} { error "hold classes: cannot read $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "hold classes: $database holds no design" }

# CLASSES
# A buffer that reaches several classes is counted in the first of this order.
set classes {
  a {data SRAM write data (wd_in)}
  b {scan input of a flip-flop (SI)}
  w {write register data input (D)}
  c {other register data input (D)}
  d {link SRAM, any pin}
  e {data SRAM address and controls}
  f {other}
}
set order [dict keys $classes]

# The write registers are the ingress registers behind each port's write
# gate (wr_valid is on the free clock). The database escapes the brackets of
# instance names (u_port\[4\].u_ingress...); the escapes are dropped before
# the match.
proc endpoint_class {master pin instance} {
  regsub {\[.*} $pin {} pin
  set instance [string map {\\ {}} $instance]
  switch -glob -- $master {
    fakeram7_256x256* { return [expr {$pin eq "wd_in" ? "a" : "e"}] }
    fakeram7_256x32* { return d }
    SDF* { if {$pin eq "SI"} { return b } }
  }
  if {$pin eq "D"} {
    if {[regexp {^u_port\[\d+\]\.u_ingress\.wr_(?!valid)} $instance]} { return w }
    return c
  }
  return f
}

# The class of a write register's input, as the database names it, and of
# its neighbours; a wrong answer stops the script.
foreach {name expected} [list {u_port\[4\].u_ingress.wr_start$_DFF_P_} w {u_port[4].u_ingress.wr_start$_DFF_P_} w \
    {u_port\[4\].u_ingress.wr_valid$_SDFF_PP0_} c {u_port\[4\].u_ingress.in_data\[3\]$_DFF_P_} c] {
  set got [endpoint_class DFFHQNx1_ASAP7_75t_L D $name]
  if {$got ne $expected} { error "hold classes: $name classed $got, not $expected" }
}

# Registers, latches, clock gates and SRAMs all take a clock pin, and every
# trace stops at them.
proc is_endpoint {master} {
  global clocked
  set name [$master getName]
  if {![info exists clocked($name)]} {
    set clocked($name) 0
    foreach mterm [$master getMTerms] {
      if {[string toupper [$mterm getName]] eq "CLK"} { set clocked($name) 1 }
    }
  }
  return $clocked($name)
}

proc is_buffer {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

# REACH
# Each cell maps to the classes its outputs reach: a bare letter through
# buffers only, a letter with a star through other logic. Results are kept per
# cell, so shared cones are traced once.
proc reach {inst} {
  global reached
  set key [$inst getId]
  if {[info exists reached($key)]} { return $reached($key) }
  set reached($key) {}

  set found {}
  set mark [expr {[is_buffer [$inst getMaster]] ? "" : "*"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set cell [$sink getInst]
      set master [$cell getMaster]
      if {[is_endpoint $master]} {
        lappend found [endpoint_class [$master getName] [[$sink getMTerm] getName] [$cell getName]]$mark
        continue
      }
      foreach token [reach $cell] {
        lappend found [expr {$mark eq "" ? $token : "[string index $token 0]*"}]
      }
    }
    if {[llength [$net getBTerms]]} { lappend found f$mark }
  }
  set reached($key) [lsort -unique $found]
  return $reached($key)
}

# COUNT
# Hold buffers are found by name, because the repairs after the clock tree insert
# plain buffers as well as delay cells. Any other delay cell is only reported.
set buffers {}
set masters [dict create]
set unnamed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match hold* [$inst getName]]} {
    if {![is_buffer [$inst getMaster]]} { error "hold classes: [$inst getName] is a $master, not a buffer" }
    lappend buffers $inst
    dict incr masters $master
  } elseif {[string match HB* $master] || [string match DLY* $master]} {
    incr unnamed
  }
}
if {![llength $buffers]} { error "hold classes: no hold buffer in $database" }

set before {}
if {[info exists ::env(HOLD_BEFORE)] && $::env(HOLD_BEFORE) ne ""} {
  if {![file readable $::env(HOLD_BEFORE)]} { error "hold classes: cannot read $::env(HOLD_BEFORE)" }
  set stream [open $::env(HOLD_BEFORE)]
  foreach line [split [read $stream] \n] {
    if {[llength $line]} { dict set before [lindex $line 0] 1 }
  }
  close $stream
  if {![dict size $before]} { error "hold classes: $::env(HOLD_BEFORE) lists no buffer" }
}

foreach group {all added} {
  foreach class $order {
    set count($group,$class) 0
    set logic($group,$class) 0
  }
  set several($group) 0
  set unreached($group) 0
}
set listing {}
foreach inst $buffers {
  set name [$inst getName]
  set tokens [reach $inst]
  set direct [lsort -unique [lmap token $tokens { string index $token 0 }]]
  set class f
  foreach candidate $order {
    if {$candidate in $direct} { set class $candidate; break }
  }
  set via_logic [expr {$class in $direct && $class ni $tokens}]

  set groups all
  if {[dict size $before] && ![dict exists $before $name]} { lappend groups added }
  foreach group $groups {
    incr count($group,$class)
    incr logic($group,$class) $via_logic
    if {[llength $direct] > 1} { incr several($group) }
    if {![llength $direct]} { incr unreached($group) }
  }
  lappend listing "$name [[$inst getMaster] getName] $class [join $direct ,]"
}

# REPORT
proc print_table {title group} {
  global classes order count logic several unreached
  puts ""
  puts $title
  puts [format "  %-36s %8s %14s" class buffers "through logic"]
  set sum 0
  foreach class $order {
    puts [format "  %s %-34s %8d %14d" $class [dict get $classes $class] $count($group,$class) $logic($group,$class)]
    incr sum $count($group,$class)
  }
  puts [format "  %-36s %8d" total $sum]
  puts "  reaching more than one class: $several($group)"
  puts "  reaching no clocked pin or port: $unreached($group) (counted as other)"
  return $sum
}

set counted [print_table "hold buffers in $database" all]
puts "  masters: [join [lmap {master number} $masters { list $master $number }] {, }]"
puts "  delay cells not named hold: $unnamed"
if {$counted != [llength $buffers]} {
  error "hold classes: table holds $counted buffers, the database [llength $buffers]"
}

if {[dict size $before]} {
  set kept 0
  foreach inst $buffers {
    if {[dict exists $before [$inst getName]]} { incr kept }
  }
  set added [print_table "hold buffers not in $::env(HOLD_BEFORE)" added]
  if {$added + $kept != [llength $buffers]} { error "hold classes: $added added and $kept kept make no [llength $buffers]" }
  puts "  listed before: [dict size $before], kept: $kept, gone: [expr {[dict size $before] - $kept}]"
}

if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
  set stream [open $::env(HOLD_LIST) w]
  puts $stream [join $listing \n]
  close $stream
  puts "\nbuffer list: $::env(HOLD_LIST)"
}
