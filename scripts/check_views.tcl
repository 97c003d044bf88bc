# Readback check of the hand-off views

set top mtr
set clocks {clk ring_clk}
set resets {rst_n ring_rst_n}

# Clock of each synchronous port, as the constraints time it
set port_clocks {
  {^ring_(in|out)_} ring_clk
  {^(req|rsp)[0-9]+_} clk
  {^hdr_(in|out)_} clk
  {^scan_(in|out)\[} clk
}

# Report the arcs of the resets and scan_en without checking them
# The Liberty views are written from the functional constraints, which hold
# scan_en low with set_case_analysis.
set unclocked_inputs [concat $resets scan_en]

set mismatches 0
set lines {}
set summary {}

proc say {line} {
  puts "check_views: $line"
  lappend ::lines $line
}

proc tally {line} {
  lappend ::summary $line
}

proc mismatch {line} {
  incr ::mismatches
  say "MISMATCH $line"
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return [existing_file $::env($name)]
}

proc existing_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  return $path
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc without {names others} {
  set left {}
  foreach name $names {
    if {$name ni $others} {
      lappend left $name
    }
  }
  return $left
}

proc join_names {names {limit 8}} {
  set shown [lrange $names 0 [expr {$limit - 1}]]
  if {[llength $names] > $limit} {
    lappend shown "and [expr {[llength $names] - $limit}] more"
  }
  return [join $shown ", "]
}

# Edge of the outline nearest the centre of a box
proc side {box outline} {
  lassign $box x0 y0 x1 y1
  lassign $outline left bottom right top
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set distances [list west [expr {$x - $left}] east [expr {$right - $x}] \
    south [expr {$y - $bottom}] north [expr {$top - $y}]]
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $edge
      set best $distance
    }
  }
  return $nearest
}

proc bounds {boxes} {
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach box $boxes {
    lassign $box a b c d
    set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Port bits of the top module in the RTL
proc read_rtl_ports {path top} {
  set text [read_text $path]
  if {![regexp -indices "\\mmodule\\s+$top\\M" $text found]} {
    error "$path: no module $top"
  }
  set start [lindex $found 1]
  set end [string first ");" $text $start]
  if {$end < 0} {
    error "$path: the header of module $top does not end"
  }
  set header [string range $text $start $end]
  set ports {}
  foreach line [split $header "\n"] {
    set line [regsub {//.*} $line ""]
    if {![regexp {^\s*(input|output|inout)\M(.*)$} $line -> direction rest]} {
      continue
    }
    set rest [string trim [regsub {^\s*(logic|wire|reg)?\s*(signed)?} $rest ""] " ,"]
    if {[regexp {^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(\w+)$} $rest -> msb lsb name]} {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } elseif {[regexp {^(\w+)$} $rest -> name]} {
      dict set ports $name $direction
    } else {
      error "$path: can't read the port declaration '[string trim $line]'"
    }
  }
  if {[dict size $ports] == 0} {
    error "$path: module $top declares no ports"
  }
  return $ports
}

# Outline and pins of the final DEF, in microns
proc read_def_pins {path} {
  set file [open $path]
  set units ""
  set outline ""
  set count ""
  set section ""
  while {[gets $file line] >= 0} {
    if {$count eq ""} {
      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} continue
      if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
        set outline [list $x0 $y0 $x1 $y1]
      }
      regexp {^\s*PINS\s+(\d+)\s*;} $line -> count
    } elseif {[regexp {^\s*END\s+PINS} $line]} {
      break
    } else {
      append section $line "\n"
    }
  }
  set ended [expr {![eof $file]}]
  close $file
  if {$units eq ""} { error "$path: no UNITS DISTANCE" }
  if {$outline eq ""} { error "$path: no rectangular DIEAREA" }
  if {$count eq "" || !$ended} { error "$path: no complete PINS section" }

  set outline [lmap value $outline { expr {double($value) / $units} }]
  set pins {}
  foreach statement [lrange [split $section ";"] 0 end-1] {
    set pin [read_def_pin [regexp -all -inline {\S+} $statement] $units]
    if {[dict exists $pins [dict get $pin name]]} {
      error "$path: pin [dict get $pin name] is given twice"
    }
    dict set pins [dict get $pin name] $pin
  }
  if {[dict size $pins] != $count} {
    error "$path: PINS gives $count pins, but [dict size $pins] were read"
  }
  return [list $outline $pins]
}

proc read_def_pin {tokens units} {
  if {[lindex $tokens 0] ne "-"} {
    error "DEF pin statement does not start with '-': [lrange $tokens 0 5]"
  }
  set name [lindex $tokens 1]
  set pin [dict create name $name direction "" use SIGNAL boxes {} layers {}]
  set shapes {}
  set placed 0
  for {set i 2} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      + - ( - ) { }
      NET - SPECIAL - PORT { if {$token eq "NET"} { incr i } }
      DIRECTION { dict set pin direction [string tolower [lindex $tokens [incr i]]] }
      USE { dict set pin use [lindex $tokens [incr i]] }
      LAYER {
        set layer [lindex $tokens [incr i]]
        set numbers {}
        while {[llength $numbers] < 4 && [incr i] < [llength $tokens]} {
          set word [lindex $tokens $i]
          if {$word in {( )}} continue
          if {[string is integer -strict $word]} {
            lappend numbers $word
          } elseif {$word in {MASK SPACING DESIGNRULEWIDTH}} {
            incr i
          } else {
            error "pin $name: can't read the LAYER shape at '$word'"
          }
        }
        lappend shapes [list $layer {*}$numbers]
      }
      PLACED - FIXED - COVER {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 3}]] px py
        set orient [lindex $tokens [expr {$i + 5}]]
        incr i 5
        foreach shape $shapes {
          lassign $shape layer a b c d
          lassign [orient_point $a $b $orient] xa ya
          lassign [orient_point $c $d $orient] xc yc
          set box [list [expr {min($xa, $xc) + $px}] [expr {min($ya, $yc) + $py}] \
            [expr {max($xa, $xc) + $px}] [expr {max($ya, $yc) + $py}]]
          dict lappend pin boxes [lmap value $box { expr {double($value) / $units} }]
          dict lappend pin layers $layer
        }
        set shapes {}
        set placed 1
      }
      default {
        error "pin $name: can't read '$token'"
      }
    }
  }
  if {!$placed || [llength $shapes] > 0} {
    error "pin $name: a shape without placement"
  }
  dict set pin layers [lsort -unique [dict get $pin layers]]
  return $pin
}

proc orient_point {x y orient} {
  switch -- $orient {
    N  { return [list $x $y] }
    S  { return [list [expr {-$x}] [expr {-$y}]] }
    W  { return [list [expr {-$y}] $x] }
    E  { return [list $y [expr {-$x}]] }
    FN { return [list [expr {-$x}] $y] }
    FS { return [list $x [expr {-$y}]] }
    FW { return [list $y $x] }
    FE { return [list [expr {-$y}] [expr {-$x}]] }
    default { error "unknown orientation '$orient'" }
  }
}

# Outline and pins of the abstract, read by the timer's database
proc read_lef_pins {tech_lef lef top} {
  set db [ord::get_db]
  if {[catch {read_lef $tech_lef} message]} {
    error "can't read $tech_lef: $message"
  }
  set before [lmap lib [$db getLibs] { $lib getName }]
  if {[catch {read_lef -library $lef} message]} {
    error "can't read $lef: $message"
  }
  set masters {}
  foreach lib [$db getLibs] {
    if {[$lib getName] ni $before} {
      lappend masters {*}[$lib getMasters]
    }
  }
  if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne $top} {
    error "$lef: expected the one macro $top, found [lmap master $masters { $master getName }]"
  }
  set master [lindex $masters 0]
  set units [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  set outline [list 0.0 0.0 [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
  set pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          error "$lef: pin $name has a shape without a layer"
        }
        lappend layers [$layer getName]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $units} }]
      }
    }
    if {[llength $boxes] == 0} {
      error "$lef: pin $name has no shapes"
    }
    dict set pins $name [dict create direction [string tolower [$mterm getIoType]] use [$mterm getSigType] \
      boxes $boxes layers [lsort -unique $layers]]
  }
  return [list $outline $pins]
}

# Ports and timing arcs of one corner's Liberty, read by the timer
proc read_liberty_view {path top} {
  set before [liberty_names]
  if {[catch {read_liberty $path} message]} {
    error "can't read $path: $message"
  }
  set added [without [liberty_names] $before]
  if {[llength $added] != 1} {
    error "$path: expected one library, read [llength $added]"
  }
  set library [sta::find_liberty [lindex $added 0]]
  set cell [$library find_liberty_cell $top]
  if {$cell eq "NULL" || $cell eq ""} {
    error "$path: library [lindex $added 0] has no cell $top"
  }
  set ports {}
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      dict set supplies [$port name] [sta::liberty_port_direction $port]
      continue
    }
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      dict set ports [$bit name] [dict create direction [sta::liberty_port_direction $bit] \
        clock [get_property $bit is_clock] into {} out_of {}]
    }
  }
  $iterator finish
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "" : [$from name]}]
    set to [[$arc_set to] name]
    foreach {port key other} [list $to into $from $from out_of $to] {
      if {$port ne "" && [dict exists $ports $port]} {
        set arcs [dict get $ports $port $key]
        if {[list $role $other] ni $arcs} {
          dict set ports $port $key [linsert $arcs end [list $role $other]]
        }
      }
    }
  }
  return [list [lindex $added 0] $ports $supplies]
}

proc liberty_names {} {
  set names {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend names [[$iterator next] name]
  }
  $iterator finish
  return $names
}

proc arcs_of {arcs roles} {
  set others {}
  foreach arc $arcs {
    if {[lindex $arc 0] in $roles} {
      lappend others [lindex $arc 1]
    }
  }
  return [lsort -unique $others]
}

proc expected_clock {port} {
  foreach {pattern clock} $::port_clocks {
    if {[regexp $pattern $port]} {
      return $clock
    }
  }
  return ""
}

# Compare the pins of the abstract with the final DEF and the RTL
proc check_pins {rtl def_outline def_pins lef_outline lef_pins} {
  lassign $def_outline x0 y0 x1 y1
  set def_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  set lef_size [lrange $lef_outline 2 3]
  foreach def_value $def_size lef_value $lef_size axis {width height} {
    if {abs($def_value - $lef_value) > 0.0005} {
      mismatch "outline $axis is [format %.3f $lef_value] um in the LEF and [format %.3f $def_value] um in the DEF"
    }
  }
  say [format "outline %.3f x %.3f um in the LEF, %.3f x %.3f um in the DEF" {*}$lef_size {*}$def_size]

  set names(rtl) [lsort [dict keys $rtl]]
  foreach {view pins} [list def $def_pins lef $lef_pins] {
    set names($view) {}
    set names(${view}_supply) {}
    dict for {name pin} $pins {
      if {[dict get $pin use] in {POWER GROUND}} {
        lappend names(${view}_supply) $name
      } else {
        lappend names($view) $name
      }
    }
    set names($view) [lsort $names($view)]
    set names(${view}_supply) [lsort $names(${view}_supply)]
  }
  foreach {view label} {def DEF lef LEF} {
    set missing [without $names(rtl) $names($view)]
    set extra [without $names($view) $names(rtl)]
    if {[llength $missing]} { mismatch "[llength $missing] RTL ports missing from the $label: [join_names $missing]" }
    if {[llength $extra]} { mismatch "[llength $extra] $label signal pins not in the RTL: [join_names $extra]" }
  }
  if {$names(def_supply) ne $names(lef_supply)} {
    mismatch "supply pins are {$names(lef_supply)} in the LEF and {$names(def_supply)} in the DEF"
  }
  say "ports: [llength $names(rtl)] in the RTL, [llength $names(def)] signal pins in the DEF,\
    [llength $names(lef)] in the LEF; supply pins [join $names(lef_supply) {, }]"

  set checked 0
  set sides {}
  foreach name $names(rtl) {
    if {![dict exists $def_pins $name] || ![dict exists $lef_pins $name]} continue
    set def_pin [dict get $def_pins $name]
    set lef_pin [dict get $lef_pins $name]
    set direction [dict get $rtl $name]
    foreach {label pin} [list DEF $def_pin LEF $lef_pin] {
      if {[dict get $pin direction] ne $direction} {
        mismatch "$name is [dict get $pin direction] in the $label and $direction in the RTL"
      }
    }
    set def_layers [dict get $def_pin layers]
    set lef_layers [dict get $lef_pin layers]
    if {$def_layers ne $lef_layers} {
      mismatch "$name is on [join $lef_layers /] in the LEF and on [join $def_layers /] in the DEF"
    }
    set def_side [side [bounds [dict get $def_pin boxes]] $def_outline]
    set lef_side [side [bounds [dict get $lef_pin boxes]] $lef_outline]
    if {$def_side ne $lef_side} {
      mismatch "$name is on the $lef_side edge in the LEF and on the $def_side edge in the DEF"
    }
    dict incr sides "$lef_side [join $lef_layers /]"
    incr checked
  }
  foreach name $names(lef_supply) {
    if {![dict exists $def_pins $name]} continue
    set def_pin [dict get $def_pins $name]
    set lef_pin [dict get $lef_pins $name]
    if {[dict get $def_pin use] ne [dict get $lef_pin use]} {
      mismatch "supply $name is [dict get $lef_pin use] in the LEF and [dict get $def_pin use] in the DEF"
    }
    if {[dict get $def_pin layers] ne [dict get $lef_pin layers]} {
      mismatch "supply $name is on [join [dict get $lef_pin layers] /] in the LEF and on\
        [join [dict get $def_pin layers] /] in the DEF"
    }
    say "supply $name: [dict get $lef_pin use] on [join [dict get $lef_pin layers] /],\
      [llength [dict get $lef_pin boxes]] shapes in the LEF, [llength [dict get $def_pin boxes]] in the DEF"
  }
  dict for {place count} [lsort -stride 2 $sides] {
    say "  $count signal pins on the [lindex $place 0] edge, [lindex $place 1]"
  }
  say "directions, layers and edges compared for $checked signal pins"
  tally [format "LEF: outline %.3f x %.3f um, %d signal pins and supply pins %s compared with the DEF and the RTL" \
    {*}$lef_size $checked [join $names(lef_supply) {, }]]
}

# Compare one corner's Liberty with the RTL and the constraints
proc check_liberty {rtl library ports supplies lef_pins chain_launch} {
  set names [lsort [dict keys $ports]]
  set rtl_names [lsort [dict keys $rtl]]
  set missing [without $rtl_names $names]
  set extra [without $names $rtl_names]
  if {[llength $missing]} { mismatch "$library: [llength $missing] RTL ports missing: [join_names $missing]" }
  if {[llength $extra]} { mismatch "$library: [llength $extra] ports not in the RTL: [join_names $extra]" }
  dict for {name direction} $supplies {
    if {![dict exists $lef_pins $name] || [dict get $lef_pins $name use] ni {POWER GROUND}} {
      mismatch "$library: supply $name is not a supply pin of the LEF"
    }
  }

  set timed_inputs 0
  set timed_outputs 0
  foreach name $names {
    if {![dict exists $rtl $name]} continue
    set port [dict get $ports $name]
    set direction [dict get $rtl $name]
    if {[dict get $port direction] ne $direction} {
      mismatch "$library: $name is [dict get $port direction], $direction in the RTL"
    }
    set is_clock [expr {$name in $::clocks}]
    if {[dict get $port clock] != $is_clock} {
      mismatch "$library: $name is [expr {$is_clock ? "not marked" : "marked"}] as a clock"
    }
    if {$is_clock || $name in $::unclocked_inputs} continue

    set into [dict get $port into]
    set clock [expr {[dict exists $chain_launch $name] ? [dict get $chain_launch $name] : [expected_clock $name]}]
    if {$clock eq ""} {
      mismatch "$library: no clock is expected for $name"
      continue
    }
    if {$direction eq "input"} {
      foreach role {setup hold} {
        set related [arcs_of $into $role]
        if {$clock ni $related} {
          mismatch "$library: $name has no $role arc to $clock"
        }
        foreach other $related {
          if {$other ne $clock} { mismatch "$library: $name has a $role arc to $other, expected $clock" }
        }
      }
      incr timed_inputs
    } else {
      set related [arcs_of $into {{Reg Clk to Q}}]
      if {$clock ni $related} {
        mismatch "$library: $name has no clock-to-output arc from $clock"
      }
      foreach other $related {
        if {$other ne $clock} { mismatch "$library: $name has a clock-to-output arc from $other, expected $clock" }
      }
      foreach other [arcs_of $into combinational] {
        if {$other ni $::resets} { mismatch "$library: $name has a combinational arc from $other" }
      }
      incr timed_outputs
    }
  }
  set marked {}
  foreach name $names {
    if {[dict get $ports $name clock]} {
      lappend marked $name
    }
  }
  set counts "[llength $names] ports, clocks [join $marked {, }], $timed_inputs inputs with setup and hold arcs,\
    $timed_outputs outputs with clock-to-output arcs"
  say "$library: $counts"
  tally "$library: $counts"

  # Report the arcs of the clocks and the unclocked inputs
  foreach name [concat $::clocks $::unclocked_inputs] {
    if {![dict exists $ports $name]} continue
    set found {}
    foreach arc [dict get $ports $name into] {
      lassign $arc role other
      lappend found [expr {$other eq "" ? $role : "$role to $other"}]
    }
    set outputs {}
    foreach arc [dict get $ports $name out_of] {
      lassign $arc role other
      if {$role eq "combinational"} { lappend outputs $other }
    }
    if {[llength $outputs]} {
      set count [expr {[llength $outputs] == 1 ? "1 output" : "[llength $outputs] outputs"}]
      lappend found "combinational to $count ([join_names [lsort $outputs] 12])"
    }
    if {![llength $found]} { lappend found "no arcs" }
    say "  $name: [join [lsort -unique $found] {; }]"
  }
}

# Scan outputs launched by the ring clock
# The chain that ends in the ring segment is driven at its scan output by a
# ring_clk flop, so its clock-to-output arc is related to ring_clk.
proc read_chain_launch {path} {
  set last {}
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*(\d+)\s+(\S+)} $line -> chain element]} {
      dict set last $chain $element
    }
  }
  if {[dict size $last] == 0} {
    error "$path: no chain elements"
  }
  set launch {}
  dict for {chain element} $last {
    if {[string match u_ring_node.* $element]} {
      dict set launch "scan_out\[$chain\]" ring_clk
    }
  }
  return $launch
}

set status [catch {
  set tech_lef [input_file TECH_LEF]
  set lef [input_file VIEWS_LEF]
  set def [input_file VIEWS_DEF]
  set rtl_file [input_file VIEWS_RTL]
  set chains [input_file VIEWS_CHAINS]
  if {![info exists ::env(VIEWS_LIBERTY)] || [llength $::env(VIEWS_LIBERTY)] == 0} {
    error "VIEWS_LIBERTY names no files"
  }
  set liberty_files [lmap path $::env(VIEWS_LIBERTY) { existing_file $path }]

  # Read the reference ports and pins
  say "reading the ports of $top in $rtl_file"
  set rtl [read_rtl_ports $rtl_file $top]
  set inputs [llength [lsearch -all [dict values $rtl] input]]
  say "  [dict size $rtl] ports, $inputs inputs, [expr {[dict size $rtl] - $inputs}] outputs"
  say "reading the outline and pins of $def"
  lassign [read_def_pins $def] def_outline def_pins
  say "  [dict size $def_pins] pins"
  set chain_launch [read_chain_launch $chains]
  if {[dict size $chain_launch]} {
    say "  launched by ring_clk at the scan output: [join [dict keys $chain_launch] {, }]"
  }

  # Check the abstract
  say "reading $lef into a new session with $tech_lef"
  lassign [read_lef_pins $tech_lef $lef $top] lef_outline lef_pins
  say "  [dict size $lef_pins] pins"
  check_pins $rtl $def_outline $def_pins $lef_outline $lef_pins

  # Check each corner's timing model
  foreach path $liberty_files {
    say "reading $path"
    lassign [read_liberty_view $path $top] library ports supplies
    check_liberty $rtl $library $ports $supplies $lef_pins $chain_launch
  }
} message]

if {$status} {
  say "ERROR $message"
  incr mismatches
}
say "summary"
foreach line $summary {
  say "  $line"
}
say "  [expr {$mismatches ? "FAIL, $mismatches mismatches or errors" : "PASS, no mismatches"}]"
if {[info exists ::env(VIEWS_REPORT)]} {
  set file [open $::env(VIEWS_REPORT) w]
  puts $file "Hemipode-MTR hand-off views, readback check"
  puts $file ""
  puts $file [join $lines "\n"]
  close $file
}
exit [expr {$mismatches ? 1 : 0}]
