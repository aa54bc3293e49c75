# -----------------------------------------------------------------------------
# flow/views_check.tcl: checks of a revision's hand-off views
# -----------------------------------------------------------------------------
# Usage: tclsh flow/views_check.tcl VARIANT VIEWS REPORT [LAYOUT]
set here [file dirname [file normalize [info script]]]
source [file join $here config.tcl]
source [file join $here common.tcl]
source [file join $here views_common.tcl]

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh flow/views_check.tcl VARIANT VIEWS REPORT \[LAYOUT\]"
  exit 2
}
lassign $argv variant views report layout_dir
if {$layout_dir eq ""} {
  set layout_dir [views_layout_dir $variant]
}
set work [file join $views work]
# Tool commands
set tool_commands {}
foreach {key variable} {pnr DDM_PNR openroad DDM_OPENROAD} {
  if {[info exists ::env($variable)] && [string trim $::env($variable)] ne ""} {
    dict set tool_commands $key $::env($variable)
  }
}
proc views_tool {key} {
  global tool_commands
  if {![dict exists $tool_commands $key]} {
    error "no command for $key: [dict get {pnr DDM_PNR openroad DDM_OPENROAD} $key] is unset"
  }
  return [dict get $tool_commands $key]
}
set check_dir [file join $work check]
file mkdir $check_dir
set results {}
set figures {}
set tolerance 1e-6

# One check, one report line
proc views_check {name script} {
  global results
  if {[catch {uplevel 1 $script} detail]} {
    lappend results [list FAIL $name $detail]
  } else {
    lappend results [list PASS $name $detail]
  }
}
proc views_figure {text} {
  global figures
  lappend figures $text
}
proc views_file {name} {
  global views
  set path [file join $views $name]
  if {![file isfile $path]} {
    error "$path is missing"
  }
  return $path
}
# Shortened list
proc views_some {items {count 5}} {
  if {[llength $items] <= $count} {
    return [join $items {, }]
  }
  return "[join [lrange $items 0 [expr {$count - 1}]] {, }] and [expr {[llength $items] - $count}] more"
}

# RTL ports from Yosys, with the defines of the revision's design file
proc views_rtl_ports {} {
  global ddm_root check_dir variant
  package require json
  set design [json::json2dict [views_read [file join $ddm_root [dict get [views_config $variant] design]]]]
  set top [dict get $design top]
  set files {}
  foreach file [dict get $design files] {
    lappend files [file join $ddm_root $file]
  }
  set defines {}
  if {[dict exists $design defines]} {
    foreach define [dict get $design defines] {
      lappend defines -D$define
    }
  }
  set out [file join $check_dir rtl_ports.json]
  file delete $out
  if {[catch {exec yosys -q -l [file join $check_dir yosys.log] -p "read_verilog -sv -lib [join $defines { }] [join $files { }]; write_json $out" 2>@1} message]} {
    if {![file isfile $out]} {
      error "yosys could not read the RTL: [lindex [split $message \n] 0]"
    }
  }
  set modules [dict get [json::json2dict [views_read $out]] modules]
  if {![dict exists $modules $top]} {
    error "the RTL has no module $top"
  }
  set bits {}
  set widths {}
  dict for {name port} [dict get $modules $top ports] {
    set width [llength [dict get $port bits]]
    set offset [expr {[dict exists $port offset] ? [dict get $port offset] : 0}]
    dict set widths $name $width
    if {$width == 1 && $offset == 0} {
      dict set bits $name [dict get $port direction]
    } else {
      for {set index $offset} {$index < $offset + $width} {incr index} {
        dict set bits "$name\[$index\]" [dict get $port direction]
      }
    }
  }
  return [list $bits $widths]
}

# Ports against the RTL's
proc views_compare_ports {found expected what} {
  set faults {}
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[string tolower [dict get $found $name]] ne $direction} {
      lappend turned "$name is [string tolower [dict get $found $name]], not $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing]} {
    lappend faults "$what lacks [llength $missing] port bit(s) of the RTL: [views_some $missing]"
  }
  if {[llength $extra]} {
    lappend faults "$what has [llength $extra] pin(s) that the RTL lacks: [views_some $extra]"
  }
  if {[llength $turned]} {
    lappend faults "$what has [llength $turned] pin(s) of the wrong direction: [views_some $turned]"
  }
  return $faults
}

# Bus widths
proc views_widths {bits} {
  set widths {}
  foreach name [dict keys $bits] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict incr widths $base
    } else {
      dict set widths $name 1
    }
  }
  return $widths
}

# Layout figures
proc views_layout_figures {} {
  global work
  set figures {}
  foreach line [split [views_read [file join $work layout.txt]] \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  foreach key {instances fill_instances fill_masters die_um core_um} {
    if {![dict exists $figures $key]} {
      error "[file join $work layout.txt] has no line '$key'"
    }
  }
  return $figures
}

# LEF text
proc views_parse_lef {path} {
  set lef [dict create size {} pins {} obs {}]
  set pin ""
  set in_obs 0
  set layer ""
  set macros 0
  foreach line [split [views_read $path] \n] {
    set line [string trim $line]
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      incr macros
      dict set lef macro $name
    } elseif {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      dict set lef size [list $width $height]
    } elseif {$pin eq "" && !$in_obs && [regexp {^PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set layer ""
      dict set lef pins $pin [dict create direction "" use SIGNAL rects {}]
    } elseif {$pin ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction]} {
      dict set lef pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^USE\s+(\S+)\s*;} $line -> use]} {
      dict set lef pins $pin use $use
    } elseif {$pin eq "" && [regexp {^OBS\s*$} $line]} {
      set in_obs 1
      set layer ""
    } elseif {$in_obs && [regexp {^END\s*$} $line]} {
      set in_obs 0
    } elseif {($pin ne "" || $in_obs) && [regexp {^LAYER\s+(\S+)} $line -> layer]} {
      continue
    } elseif {[regexp {^RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$layer eq ""} {
        error "$path: a rectangle before any LAYER"
      }
      if {$in_obs} {
        set rects [expr {[dict exists $lef obs $layer] ? [dict get $lef obs $layer] : {}}]
        lappend rects [list $x0 $y0 $x1 $y1]
        dict set lef obs $layer $rects
      } elseif {$pin ne ""} {
        set rects [dict get $lef pins $pin rects]
        lappend rects [list $layer $x0 $y0 $x1 $y1]
        dict set lef pins $pin rects $rects
      }
    }
  }
  if {$macros != 1} {
    error "$path holds $macros macros, not one"
  }
  return $lef
}

# Point in rectangles
proc views_covered {rects x y} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Liberty text
# Groups with an sdf_cond hold the early times.
proc views_parse_liberty {path} {
  set lib [dict create name "" volts "" celsius "" arcs {}]
  set stack {}
  set pin ""
  set arc {}
  set collecting 0
  foreach line [split [views_read $path] \n] {
    if {[regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      dict set lib name $name
    }
    if {[llength $stack] == 1} {
      regexp {^\s*nom_voltage\s*:\s*([-0-9.eE+]+)} $line -> volts
      regexp {^\s*nom_temperature\s*:\s*([-0-9.eE+]+)} $line -> celsius
      if {[info exists volts]} {
        dict set lib volts $volts
      }
      if {[info exists celsius]} {
        dict set lib celsius $celsius
      }
    }
    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line -> kind argument]} {
      set argument [string trim $argument { "}]
      lappend stack [list $kind $argument]
      if {$kind eq "pin"} {
        set pin $argument
      } elseif {$kind eq "timing"} {
        set arc [dict create pin $pin related "" type "" early 0 values {}]
      } elseif {$kind in {cell_rise cell_fall} && [dict size $arc]} {
        set collecting 0
      }
      continue
    }
    set top [lindex $stack end 0]
    if {$top eq "timing"} {
      regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
      regexp {^\s*timing_type\s*:\s*"?([^";]+)"?\s*;} $line -> type
      if {[info exists related]} {
        dict set arc related $related
        unset related
      }
      if {[info exists type]} {
        dict set arc type $type
        unset type
      }
      if {[regexp {^\s*sdf_cond\s*:} $line]} {
        dict set arc early 1
      }
    } elseif {$top in {cell_rise cell_fall}} {
      if {[string match *values(* $line]} {
        set collecting 1
      }
      if {$collecting} {
        foreach quoted [regexp -all -inline {"[^"]*"} $line] {
          foreach value [split [string trim $quoted \"] ,] {
            dict lappend arc values [string trim $value]
          }
        }
        if {[string match *)* $line]} {
          set collecting 0
        }
      }
    }
    set closes [regexp -all {\}} $line]
    for {set i 0} {$i < $closes} {incr i} {
      set kind [lindex $stack end 0]
      set stack [lrange $stack 0 end-1]
      if {$kind eq "timing"} {
        dict lappend lib arcs $arc
        set arc {}
      } elseif {$kind eq "pin"} {
        set pin ""
      }
    }
  }
  if {[dict get $lib name] eq "" || [dict get $lib volts] eq "" || [dict get $lib celsius] eq ""} {
    error "$path names no library, voltage or temperature"
  }
  return $lib
}

# Clock-to-output by output
proc views_clock_to_output {lib} {
  set found {}
  foreach arc [dict get $lib arcs] {
    if {[dict get $arc type] ni {rising_edge falling_edge} || ![llength [dict get $arc values]]} {
      continue
    }
    set key [list [dict get $arc pin] [dict get $arc related]]
    if {![dict exists $found $key]} {
      dict set found $key [list {} {}]
    }
    lassign [dict get $found $key] early late
    if {[dict get $arc early]} {
      set least [tcl::mathfunc::min {*}[dict get $arc values]]
      set early [expr {$early eq "" ? $least : min($early, $least)}]
    } else {
      set most [tcl::mathfunc::max {*}[dict get $arc values]]
      set late [expr {$late eq "" ? $most : max($late, $most)}]
    }
    dict set found $key [list $early $late]
  }
  return $found
}

# Insertion delay at 0 ns transition
proc views_insertion {lib clock} {
  set earliest ""
  set latest ""
  foreach arc [dict get $lib arcs] {
    if {[dict get $arc pin] ne $clock || ![llength [dict get $arc values]]} {
      continue
    }
    set type [dict get $arc type]
    if {$type ni {min_clock_tree_path max_clock_tree_path}} {
      continue
    }
    # first of rise and fall
    set values [dict get $arc values]
    set half [expr {[llength $values] / 2}]
    set firsts [list [lindex $values 0] [lindex $values $half]]
    if {$type eq "min_clock_tree_path"} {
      set value [tcl::mathfunc::min {*}$firsts]
      set earliest [expr {$earliest eq "" ? $value : min($earliest, $value)}]
    } else {
      set value [tcl::mathfunc::max {*}$firsts]
      set latest [expr {$latest eq "" ? $value : max($latest, $value)}]
    }
  }
  if {$earliest eq "" || $latest eq ""} {
    error "the model carries no clock tree delay on $clock"
  }
  return [list $earliest $latest]
}

# SPEF header and nets
proc views_parse_spef {path} {
  if {[catch {exec grep -E {^\*(C_UNIT |DESIGN "|D_NET |[0-9]+ )} $path} text]} {
    error "$path could not be read: [lindex [split $text \n] 0]"
  }
  set map {}
  set nets {}
  set unit ""
  set design ""
  foreach line [split $text \n] {
    if {[regexp {^\*(\d+) (\S+)} $line -> id name]} {
      dict set map $id [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET \*?(\S+)} $line -> id]} {
      if {[dict exists $map $id]} {
        dict set nets [dict get $map $id] 1
      } else {
        dict set nets [string map {\\ {}} $id] 1
      }
    } elseif {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value scale]} {
      set unit [list $value $scale]
    } elseif {[regexp {^\*DESIGN "([^"]*)"} $line -> design]} {
      continue
    }
  }
  return [list $unit $design $nets]
}

# Checks
set corners [views_corners]
set view_files [list ddm.gds ddm.lef ddm.v]
foreach corner $corners {
  lappend view_files [views_lib_name $corner] [views_spef_name $corner]
}
foreach mode $views_modes {
  lappend view_files ddm_$mode.sdc
}

views_check files {
  set absent {}
  foreach name $view_files {
    set path [file join $views $name]
    if {![file isfile $path] || [file size $path] == 0} {
      lappend absent $name
    }
  }
  if {[llength $absent]} {
    error "missing or empty: [join $absent {, }]"
  }
  set total 0
  foreach name $view_files {
    incr total [file size [file join $views $name]]
    views_figure [format "file %-28s %12d bytes" $name [file size [file join $views $name]]]
  }
  format "%d views, %.1f MB" [llength $view_files] [expr {$total / 1e6}]
}

# Sums of the files that are not committed
# make writes sha256.txt from the files beside it (mk/views.mk); sign-off's rebuilt
# check compares it with the committed one. This check holds the file to the views it
# stands for: the names that views_hashed gives, in that order, each with its file's sum.
views_check sums {
  set listed {}
  foreach line [split [string trim [views_read [views_file sha256.txt]]] \n] {
    if {![regexp {^([0-9a-f]{64})  (\S+)$} $line -> sum name]} {
      error "sha256.txt: unparsed line '$line'"
    }
    lappend listed $name $sum
  }
  set names [dict keys $listed]
  if {$names ne [views_hashed]} {
    error "sha256.txt lists '[join $names {, }]', not '[join [views_hashed] {, }]'"
  }
  set differ {}
  foreach name $names {
    if {[lindex [exec sha256sum [views_file $name]] 0] ne [dict get $listed $name]} {
      lappend differ $name
    }
  }
  if {[llength $differ]} {
    error "sha256.txt differs from [join $differ {, }]"
  }
  format "sha256.txt holds the sums of %s" [join $names {, }]
}

views_check gds {
  set stream [file join $layout_dir final.gds]
  if {![file isfile $stream]} {
    error "$stream is missing"
  }
  set ours [lindex [exec sha256sum [views_file ddm.gds]] 0]
  set flows [lindex [exec sha256sum $stream] 0]
  if {$ours ne $flows} {
    error "ddm.gds differs from $stream"
  }
  format "ddm.gds equals %s (sha256 %s)" $stream [string range $ours 0 15]
}

set rtl_bits {}
set rtl_widths {}
views_check rtl {
  lassign [views_rtl_ports] rtl_bits rtl_widths
  format "%d ports, %d bits" [dict size $rtl_widths] [dict size $rtl_bits]
}
# RTL ports needed
proc views_need_rtl {} {
  global rtl_bits
  if {![dict size $rtl_bits]} {
    error "the RTL's ports are not known"
  }
}

# Abstract as a tool reads it
proc views_read_lef {tool name} {
  global ddm_tech_lef check_dir here
  set command [views_tool $tool]
  set listing [file join $check_dir $name.txt]
  set log [file join $check_dir $name.log]
  file delete $listing
  set layout [views_layout_figures]
  set ::env(DDM_VIEWS_LEF) [list $ddm_tech_lef [views_file ddm.lef]]
  set ::env(DDM_VIEWS_CORE) [dict get $layout core_um]
  set ::env(DDM_VIEWS_LISTING) $listing
  set code [catch {exec {*}$command [file join $here views_read.tcl] > $log 2>@1}]
  unset ::env(DDM_VIEWS_LEF) ::env(DDM_VIEWS_CORE)
  if {$code || ![file isfile $listing] || [lindex [split [string trim [views_read $listing]] \n] end] ne "end"} {
    error "$tool did not read ddm.lef with the kit's technology LEF (see $log)"
  }
  return [lrange [split [string trim [views_read $listing]] \n] 0 end-1]
}

views_check lef_read {
  views_need_rtl
  set layout [views_layout_figures]
  lassign [dict get $layout die_um] die_x0 die_y0 die_x1 die_y1
  set macros [lsearch -all -inline [views_read_lef pnr lef_pnr] {macro *}]
  if {[llength $macros] != 1} {
    error "ddm.lef adds [llength $macros] macros, not one"
  }
  lassign [lindex $macros 0] word name class width height pins obstructions
  set supplies [expr {[llength $views_supply_pins] / 2}]
  if {$name ne "ddm" || $class ne "BLOCK"} {
    error "ddm.lef adds $class $name, not BLOCK ddm"
  }
  if {abs($width - ($die_x1 - $die_x0)) > 0.001 || abs($height - ($die_y1 - $die_y0)) > 0.001} {
    error "ddm is $width by $height um, the die [expr {$die_x1 - $die_x0}] by [expr {$die_y1 - $die_y0}] um"
  }
  if {$pins != [dict size $rtl_bits] + $supplies} {
    error "ddm has $pins pins, where the RTL's ports and the supplies make [expr {[dict size $rtl_bits] + $supplies}]"
  }
  format "place and route reads ddm.lef: BLOCK ddm, %s by %s um, %d pins, %d obstruction shapes" $width $height $pins $obstructions
}

# Obstructions as OpenROAD reads them
views_check lef_blockage {
  set faults {}
  set found {}
  set seen {}
  foreach line [views_read_lef openroad lef_openroad] {
    if {![regexp {^layer (\S+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> layer shapes cover core_open deep_open open overlap pins]} {
      continue
    }
    lappend seen $layer
    views_figure [format "obstruction %-9s %3d shapes, %7.3f %% of the outline, core open %.1f um2 (%.1f um2 deeper than 1 um)" $layer $shapes $cover $core_open $deep_open]
    if {$layer in $views_obstruction_layers} {
      if {!$shapes || $deep_open > 0} {
        lappend faults "$layer leaves $deep_open um2 of the core open deeper than 1 um"
      }
      lappend found "$layer [format %.1f $cover] %"
    } elseif {$layer eq $views_supply_layer} {
      if {!$shapes || $open > 0 || $overlap > 0 || !$pins} {
        lappend faults "$layer: $shapes shapes leave $open um2 open beside $pins supply pin shapes and cover $overlap um2 of them"
      }
      lappend found "$layer [format %.1f $cover] % (all but the supply pins)"
    } elseif {$layer eq $views_chip_layer} {
      if {$shapes || $pins} {
        lappend faults "$layer holds $shapes obstruction and $pins supply pin shapes"
      }
      lappend found "$layer open"
    } elseif {$shapes} {
      lappend faults "an obstruction on $layer"
    }
  }
  foreach layer [concat $views_obstruction_layers $views_supply_layer $views_chip_layer] {
    if {$layer ni $seen} {
      lappend faults "no line for $layer"
    }
  }
  if {[llength $faults]} {
    error [join $faults "; "]
  }
  format "OpenROAD reads the obstructions: %s" [join $found {, }]
}

# Route trials at the chip
proc views_route_trials {tool} {
  global ddm_tech_lef check_dir here views_supply_layer views_chip_layer
  set command [views_tool $tool]
  set results {}
  foreach layer [list $views_supply_layer $views_chip_layer] {
    set folder [file join $check_dir trial_${tool}_$layer]
    file delete -force $folder
    file mkdir $folder
    set listing [file join $folder listing.txt]
    set log [file join $folder trial.log]
    set ::env(DDM_VIEWS_LEF) [list $ddm_tech_lef [views_file ddm.lef]]
    set ::env(DDM_VIEWS_TRIAL) $layer
    set ::env(DDM_VIEWS_LISTING) $listing
    set code [catch {exec {*}$command [file join $here views_read.tcl] > $log 2>@1}]
    unset ::env(DDM_VIEWS_LEF) ::env(DDM_VIEWS_TRIAL)
    if {$code || ![file isfile $listing] || [lindex [split [string trim [views_read $listing]] \n] end] ne "end"} {
      error "$tool did not finish the $layer trial (see $log)"
    }
    set global ""
    set detailed {}
    foreach line [split [views_read $listing] \n] {
      regexp {^global \S+ (\S+)} $line -> global
      if {[regexp {^detailed \S+ (\d+)\s*(.*)$} $line -> violations wires]} {
        set detailed [list $violations $wires]
      }
    }
    if {$global eq ""} {
      error "$tool: the $layer trial gave no global route verdict (see $listing)"
    }
    dict set results $layer [list $global {*}$detailed]
  }
  return $results
}

# Trial verdict
proc views_trial_verdict {layer result width} {
  lassign $result global violations wires
  if {$global eq "congested"} {
    return blocked
  }
  set lengths {}
  foreach item $wires {
    lassign [split $item =] name length
    dict set lengths $name $length
  }
  set others [dict remove $lengths $layer]
  set along [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
  if {$violations eq "" } {
    return "routed globally, no detailed route"
  }
  if {$violations == 0 && ![dict size $others] && $along >= 0.99 * $width} {
    return free
  }
  return "routed with $violations violations, wire [join $wires { }]"
}

views_check trial_pnr {
  set layout [views_layout_figures]
  lassign [dict get $layout die_um] x0 y0 x1 y1
  set trials [views_route_trials pnr]
  set faults {}
  set top [views_trial_verdict $views_supply_layer [dict get $trials $views_supply_layer] [expr {$y1 - $y0}]]
  set chip [views_trial_verdict $views_chip_layer [dict get $trials $views_chip_layer] [expr {$x1 - $x0}]]
  views_figure "trial place and route: $views_supply_layer south to north $top; $views_chip_layer west to east $chip"
  if {$top ne "blocked"} {
    lappend faults "a route across the block on $views_supply_layer is not blocked: $top"
  }
  if {$chip ne "free"} {
    lappend faults "a route across the block on $views_chip_layer is not free: $chip"
  }
  if {[llength $faults]} {
    error [join $faults "; "]
  }
  format "the router finds %s blocked across the block and routes %s straight over it, clean" $views_supply_layer $views_chip_layer
}

# OpenROAD trials
# Its global router also takes the layer above a block's obstruction, so its TopMetal2
# verdict is a figure here, not a condition (doc/integration.rst, section 3.3).
views_check trial_openroad {
  set layout [views_layout_figures]
  lassign [dict get $layout die_um] x0 y0 x1 y1
  set trials [views_route_trials openroad]
  set top [views_trial_verdict $views_supply_layer [dict get $trials $views_supply_layer] [expr {$y1 - $y0}]]
  set chip [views_trial_verdict $views_chip_layer [dict get $trials $views_chip_layer] [expr {$x1 - $x0}]]
  views_figure "trial OpenROAD: $views_supply_layer south to north $top; $views_chip_layer west to east $chip"
  if {$top ne "blocked"} {
    error "a route across the block on $views_supply_layer is not blocked: $top"
  }
  format "OpenROAD finds %s blocked across the block; its global router finds %s %s there" $views_supply_layer $views_chip_layer $chip
}

set lef {}
views_check lef_pins {
  views_need_rtl
  set lef [views_parse_lef [views_file ddm.lef]]
  if {[dict get $lef macro] ne "ddm"} {
    error "the macro is [dict get $lef macro], not ddm"
  }
  set signals {}
  dict for {name pin} [dict get $lef pins] {
    if {[dict get $pin use] ni {POWER GROUND}} {
      dict set signals $name [dict get $pin direction]
    }
  }
  set faults [views_compare_ports $signals $rtl_bits "the LEF"]
  set widths [views_widths $signals]
  dict for {name width} $rtl_widths {
    if {[dict exists $widths $name] && [dict get $widths $name] != $width} {
      lappend faults "$name is [dict get $widths $name] bits wide in the LEF, $width in the RTL"
    }
  }
  if {[llength $faults]} {
    error [join $faults "; "]
  }
  format "%d signal pins in %d ports, as the RTL" [dict size $signals] [dict size $widths]
}

views_check lef_pin_layers {
  if {![dict size $lef]} {
    error "no LEF read"
  }
  lassign [dict get $lef size] width height
  set off_layer {}
  set inside {}
  set layers_used {}
  dict for {name pin} [dict get $lef pins] {
    if {[dict get $pin use] in {POWER GROUND}} {
      continue
    }
    if {![llength [dict get $pin rects]]} {
      lappend inside "$name (no shape)"
      continue
    }
    set on_edge 0
    foreach rect [dict get $pin rects] {
      lassign $rect layer x0 y0 x1 y1
      if {$layer ni $views_obstruction_layers} {
        lappend off_layer "$name on $layer"
      }
      if {$layer ni $layers_used} {
        lappend layers_used $layer
      }
      if {abs($x0) < $tolerance || abs($y0) < $tolerance || abs($x1 - $width) < $tolerance || abs($y1 - $height) < $tolerance} {
        set on_edge 1
      }
    }
    if {!$on_edge} {
      lappend inside $name
    }
  }
  set faults {}
  if {[llength $off_layer]} {
    lappend faults "[llength $off_layer] pin shape(s) off [join $views_obstruction_layers {, }]: [views_some $off_layer]"
  }
  if {[llength $inside]} {
    lappend faults "[llength $inside] pin(s) not on the die's edge: [views_some $inside]"
  }
  if {[llength $faults]} {
    error [join $faults "; "]
  }
  format "every signal pin on the die's edge, on [join [lsort $layers_used] {, }]"
}

views_check lef_supply {
  if {![dict size $lef]} {
    error "no LEF read"
  }
  set faults {}
  set found {}
  foreach {name use} $views_supply_pins {
    if {![dict exists $lef pins $name]} {
      lappend faults "no pin $name"
      continue
    }
    set pin [dict get $lef pins $name]
    if {[dict get $pin use] ne $use} {
      lappend faults "$name has USE [dict get $pin use], not $use"
    }
    set straps 0
    set elsewhere {}
    foreach rect [dict get $pin rects] {
      lassign $rect layer x0 y0 x1 y1
      if {$layer ne $views_supply_layer} {
        dict incr elsewhere $layer
      } elseif {$y1 - $y0 > $x1 - $x0} {
        incr straps
      }
    }
    dict for {layer count} $elsewhere {
      lappend faults "$name has $count shape(s) on $layer"
    }
    if {![llength [dict get $pin rects]]} {
      lappend faults "$name has no shape"
    }
    lappend found "$name $straps straps"
  }
  dict for {name pin} [dict get $lef pins] {
    if {[dict get $pin use] in {POWER GROUND} && $name ni [dict keys $views_supply_pins]} {
      lappend faults "supply pin $name is not one of [join [dict keys $views_supply_pins] {, }]"
    }
  }
  if {[llength $faults]} {
    error [join [lrange $faults 0 4] "; "]
  }
  format "%s on %s alone" [join $found {, }] $views_supply_layer
}

views_check lef_obstructions {
  if {![dict size $lef]} {
    error "no LEF read"
  }
  set layout [views_layout_figures]
  lassign [dict get $layout die_um] die_x0 die_y0 die_x1 die_y1
  lassign [dict get $layout core_um] core_x0 core_y0 core_x1 core_y1
  lassign [dict get $lef size] width height
  set faults {}
  if {abs($width - ($die_x1 - $die_x0)) > $tolerance || abs($height - ($die_y1 - $die_y0)) > $tolerance} {
    lappend faults "SIZE $width BY $height is not the die's [expr {$die_x1 - $die_x0}] by [expr {$die_y1 - $die_y0}] um"
  }
  set closed [concat $views_obstruction_layers $views_supply_layer]
  foreach layer [dict keys [dict get $lef obs]] {
    if {$layer ni $closed} {
      lappend faults "an obstruction on $layer"
    }
  }
  # supply pins
  set pins {}
  foreach {name use} $views_supply_pins {
    if {[dict exists $lef pins $name]} {
      foreach rect [dict get $lef pins $name rects] {
        if {[lindex $rect 0] eq $views_supply_layer} {
          lappend pins [lrange $rect 1 end]
        }
      }
    }
  }
  # Sampled every 10 um
  # Signal layers over the core; the supply layer over the die less 2 um round each
  # supply pin.
  set step 10.0
  set points 0
  foreach layer $closed {
    if {![dict exists $lef obs $layer]} {
      lappend faults "no obstruction on $layer"
      continue
    }
    set rects [lsort -real -decreasing -command {apply {{a b} {
      expr {([lindex $a 2] - [lindex $a 0]) * ([lindex $a 3] - [lindex $a 1]) < ([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1]) ? -1 : 1}
    }}} [dict get $lef obs $layer]]
    if {$layer eq $views_supply_layer} {
      set area [list $die_x0 $die_y0 $die_x1 $die_y1]
      set near [lmap pin $pins {
        lassign $pin x0 y0 x1 y1
        list [expr {$x0 - 2}] [expr {$y0 - 2}] [expr {$x1 + 2}] [expr {$y1 + 2}]
      }]
    } else {
      set area [list $core_x0 $core_y0 $core_x1 $core_y1]
      set near {}
    }
    lassign $area x0 y0 x1 y1
    set open {}
    set points 0
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
      for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
        if {[views_covered $near $x $y]} {
          continue
        }
        incr points
        if {![views_covered $rects $x $y]} {
          lappend open "([format %.1f $x], [format %.1f $y])"
        }
      }
    }
    if {[llength $open]} {
      lappend faults "$layer leaves [llength $open] of $points points open: [views_some $open 3]"
    }
    if {$layer eq $views_supply_layer} {
      set over 0
      foreach rect $rects {
        lassign $rect ax0 ay0 ax1 ay1
        foreach pin $pins {
          lassign $pin bx0 by0 bx1 by1
          if {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
            incr over
          }
        }
      }
      if {$over} {
        lappend faults "$over $layer obstruction shape(s) overlap a supply pin"
      }
      if {![llength $pins]} {
        lappend faults "no supply pin on $layer"
      }
    }
  }
  if {[llength $faults]} {
    error [join $faults "; "]
  }
  format "%s closed over the core, %s over the die apart from %d supply pin shapes (points %.0f um apart), none elsewhere; %s BY %s um" \
    [join $views_obstruction_layers {, }] $views_supply_layer [llength $pins] $step $width $height
}

# Outline against the layout's die
# Both products carry the cell name ddm (DR-25), so the abstract's size is held to the
# DIEAREA of the DEF that sign-off reads for this revision.
proc views_def_die {path} {
  set channel [open $path r]
  set units ""
  set die ""
  while {[gets $channel line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      break
    }
    if {[regexp {^\s*(COMPONENTS|ROW)\s} $line]} {
      break
    }
  }
  close $channel
  if {$units eq "" || $die eq ""} {
    error "$path has no UNITS and rectangular DIEAREA in its header"
  }
  lassign $die x0 y0 x1 y1
  return [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
}

views_check outline {
  set def [file join $layout_dir final.def]
  if {![file isfile $def]} {
    error "$def is missing"
  }
  lassign [views_def_die $def] die_width die_height
  lassign [dict get [views_parse_lef [views_file ddm.lef]] size] width height
  if {$width eq ""} {
    error "ddm.lef has no SIZE"
  }
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    error "ddm.lef is $width by $height um, the die of $def [format %.2f $die_width] by [format %.2f $die_height] um"
  }
  format "ddm.lef is %s by %s um, the die of %s's layout %s" $width $height \
    [dict get [views_config $variant] level] $def
}

views_check netlist {
  views_need_rtl
  set layout [views_layout_figures]
  set text [views_read [views_file ddm.v]]
  if {![regexp {(?n)^module\s+ddm\s*\(} $text]} {
    error "ddm.v has no module ddm"
  }
  set ports {}
  set instances 0
  set masters {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
          dict set ports "$name\[$index\]" $direction
        }
      }
    } elseif {[regexp {^ (\S+)\s+(\S+)\s+\(} $line -> master instance] && $master ni {input output inout wire module assign}} {
      incr instances
      dict incr masters $master
    }
  }
  set faults [views_compare_ports $ports $rtl_bits "the netlist"]
  set fill [dict get $layout fill_masters]
  foreach master $fill {
    if {[dict exists $masters $master]} {
      lappend faults "[dict get $masters $master] fill cell(s) $master"
    }
  }
  set expected [expr {[dict get $layout instances] - [dict get $layout fill_instances]}]
  if {$instances != $expected} {
    lappend faults "$instances cells, where the layout has $expected besides its fill"
  }
  if {[llength $faults]} {
    error [join $faults "; "]
  }
  format "%d cells of %d masters (the layout's %d less %d fill), ports as the RTL" \
    $instances [dict size $masters] [dict get $layout instances] [dict get $layout fill_instances]
}

# Liberty as the timers read it
set lib_paths {}
foreach corner $corners {
  lappend lib_paths [file join $views [views_lib_name $corner]]
}
foreach tool {sta pnr} {
  views_check liberty_$tool {
    views_need_rtl
    set command [expr {$tool eq "sta" ? {sta -no_splash -exit} : [views_tool pnr]}]
    foreach path $lib_paths {
      if {![file isfile $path]} {
        error "$path is missing"
      }
    }
    set listing [file join $check_dir liberty_$tool.txt]
    file delete $listing
    set ::env(DDM_VIEWS_LIBS) [join $lib_paths " "]
    unset -nocomplain ::env(DDM_VIEWS_LEF)
    set ::env(DDM_VIEWS_LISTING) $listing
    set log [file join $check_dir liberty_$tool.log]
    if {[catch {exec {*}$command [file join $here views_read.tcl] > $log 2>@1}]} {
      error "$tool stopped while reading the Liberty files (see $log)"
    }
    if {![file isfile $listing]} {
      error "$tool wrote no listing (see $log)"
    }
    set lines [split [string trim [views_read $listing]] \n]
    if {[lindex $lines end] ne "end"} {
      error "$tool did not read every Liberty file (see $log)"
    }
    # listing by file
    set faults {}
    set library ""
    set cells {}
    set pins {}
    set clocks {}
    set summary {}
    foreach line [concat $lines [list "library"]] {
      set words [split $line]
      switch -- [lindex $words 0] {
        library - end {
          if {$library ne ""} {
            if {$cells ne "ddm"} {
              lappend faults "$library holds the cell(s) '$cells', not ddm alone"
            }
            foreach fault [views_compare_ports $pins $rtl_bits $library] {
              lappend faults $fault
            }
            if {[lsort $clocks] ne {clk pclk}} {
              lappend faults "$library has the clock pins '[lsort $clocks]', not clk and pclk"
            }
            lappend summary "[file tail [lindex $library 0]]: [dict size $pins] pins, clocks [join [lsort $clocks] { and }]"
          }
          set library [lrange $words 1 end]
          set cells {}
          set pins {}
          set clocks {}
        }
        cell {
          lappend cells [lindex $words 1]
        }
        pin {
          lassign [lrange $words 1 end] name direction clock
          if {$cells eq "ddm"} {
            dict set pins $name $direction
            if {$clock} {
              lappend clocks $name
            }
          }
        }
      }
    }
    if {[llength $summary] != [llength $lib_paths]} {
      lappend faults "$tool listed [llength $summary] of [llength $lib_paths] Liberty files"
    }
    if {[llength $faults]} {
      error [join [lrange $faults 0 4] "; "]
    }
    join $summary "; "
  }
}

# Liberty as text
set libs {}
views_check liberty_corner {
  set faults {}
  set found {}
  foreach corner $corners {
    set lib [views_parse_liberty [views_file [views_lib_name $corner]]]
    dict set libs $corner $lib
    set volts [views_corner_field $corner volts]
    set celsius [views_corner_field $corner celsius]
    if {abs([dict get $lib volts] - $volts) > $tolerance || abs([dict get $lib celsius] - $celsius) > $tolerance} {
      lappend faults "[views_lib_name $corner] is at [dict get $lib volts] V and [dict get $lib celsius] C, not $volts V and $celsius C"
    }
    if {[dict get $lib name] ne [views_library_name $variant $corner]} {
      lappend faults "[views_lib_name $corner] holds library [dict get $lib name], not [views_library_name $variant $corner]"
    }
    lappend found "$corner [dict get $lib volts] V [dict get $lib celsius] C"
  }
  if {[llength $faults]} {
    error [join $faults "; "]
  }
  join $found ", "
}

# One corner a model session
views_check model_sessions {
  set faults {}
  set found {}
  set shorts [lmap corner $corners { views_corner_short $corner }]
  foreach corner $corners {
    set short [views_corner_short $corner]
    set path [file join $work [views_session_name $corner]]
    if {![file isfile $path]} {
      lappend faults "no session record [views_session_name $corner]"
      continue
    }
    set libraries 0
    foreach line [split [string trim [views_read $path]] \n] {
      if {![regexp {^library (\S+) (\S+)$} $line -> name file]} {
        lappend faults "[views_session_name $corner]: unread line '$line'"
        continue
      }
      incr libraries
      foreach other $shorts {
        set tagged [regexp "_${other}_" [file tail $file]]
        if {$other eq $short && !$tagged} {
          lappend faults "the $corner session loaded [file tail $file], not of its corner"
        } elseif {$other ne $short && $tagged} {
          lappend faults "the $corner session loaded [file tail $file] of the $other corner"
        }
      }
    }
    if {$libraries < 2} {
      lappend faults "the $corner session loaded $libraries libraries, not the cells and the SRAM"
    }
    lappend found "$short $libraries"
  }
  set model_sdc [file join $work ddm_func_model.sdc]
  if {![file isfile $model_sdc]} {
    lappend faults "no [file tail $model_sdc]"
  } elseif {[regexp {(?n)^\s*set_driving_cell\M} [views_read $model_sdc]]} {
    lappend faults "[file tail $model_sdc] holds set_driving_cell"
  }
  set drivers [regexp -all -line {^\s*set_driving_cell\M} [views_read $ddm_sdc_func]]
  if {!$drivers} {
    lappend faults "[file tail $ddm_sdc_func] has no set_driving_cell to leave out"
  }
  if {[llength $faults]} {
    error [join [lrange $faults 0 4] "; "]
  }
  format "one corner a session (libraries: %s); the models' SDC without the %d set_driving_cell line(s)" [join $found {, }] $drivers
}

views_check clock_to_output {
  if {[dict size $libs] != [llength $corners]} {
    error "not every Liberty file was read"
  }
  set delays {}
  foreach corner $corners {
    dict set delays $corner [views_clock_to_output [dict get $libs $corner]]
  }
  set slow [dict get $delays slow_1p08V_125C]
  set typ [dict get $delays typ_1p20V_25C]
  set fast [dict get $delays fast_1p32V_m40C]
  if {![dict size $slow]} {
    error "the slow model has no clock-to-output arc"
  }
  set faults {}
  dict for {key times} $slow {
    if {![dict exists $fast $key] || ![dict exists $typ $key]} {
      lappend faults "[join $key { from }] is missing at the typical or fast corner"
      continue
    }
    foreach side {0 1} word {early late} {
      set s [lindex $times $side]
      set t [lindex [dict get $typ $key] $side]
      set f [lindex [dict get $fast $key] $side]
      if {$s eq "" || $t eq "" || $f eq ""} {
        lappend faults "[join $key { from }] has no $word arc at some corner"
      } elseif {!($f < $t && $t < $s)} {
        lappend faults "[join $key { from }] $word: fast $f, typical $t, slow $s"
      }
    }
  }
  foreach key [dict keys $fast] {
    if {![dict exists $slow $key]} {
      lappend faults "[join $key { from }] is timed at the fast corner alone"
    }
  }
  # ranges by clock and corner
  foreach corner $corners {
    foreach clock {clk pclk} {
      set early {}
      set late {}
      dict for {key times} [dict get $delays $corner] {
        if {[lindex $key 1] eq $clock} {
          lappend early [lindex $times 0]
          lappend late [lindex $times 1]
        }
      }
      if {[llength $early]} {
        views_figure [format "clock_to_output %-16s %-4s %3d outputs, early from %.3f ns, late up to %.3f ns" \
          $corner $clock [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
      }
    }
  }
  # fast against slow
  foreach clock {clk pclk} {
    set ratios {}
    set fast_late {}
    set slow_late {}
    dict for {key times} $slow {
      if {[lindex $key 1] ne $clock || ![dict exists $fast $key]} {
        continue
      }
      set s [lindex $times 1]
      set f [lindex [dict get $fast $key] 1]
      if {$s ne "" && $f ne "" && $s > 0} {
        lappend ratios [expr {$f / $s}]
        lappend fast_late $f
        lappend slow_late $s
      }
    }
    if {[llength $ratios]} {
      views_figure [format "clock_to_output fast against slow, %-4s late %.3f against %.3f ns at most; fast/slow %.2f to %.2f" \
        $clock [tcl::mathfunc::max {*}$fast_late] [tcl::mathfunc::max {*}$slow_late] [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] fault(s): [join [lrange $faults 0 2] {; }]"
  }
  format "%d outputs and clocks: fast < typical < slow, early and late" [dict size $slow]
}

views_check insertion {
  if {[dict size $libs] != [llength $corners]} {
    error "not every Liberty file was read"
  }
  set faults {}
  foreach clock {clk pclk} {
    set latest {}
    foreach corner $corners {
      lassign [views_insertion [dict get $libs $corner] $clock] earliest late
      views_figure [format "insertion %-16s %-4s earliest %.3f ns, latest %.3f ns" $corner $clock $earliest $late]
      dict set latest $corner $late
    }
    if {!([dict get $latest fast_1p32V_m40C] < [dict get $latest typ_1p20V_25C] && [dict get $latest typ_1p20V_25C] < [dict get $latest slow_1p08V_125C])} {
      lappend faults "$clock's latest insertion is not fast < typical < slow"
    }
  }
  if {[llength $faults]} {
    error [join $faults "; "]
  }
  format "clk and pclk carry their tree's delay at every corner, fast < typical < slow"
}

set wanted {}
foreach corner $corners {
  views_check spef_$corner {
    if {![dict size $wanted]} {
      foreach name [split [string trim [views_read [file join $work nets.txt]]] \n] {
        dict set wanted [string map {\\ {}} $name] 1
      }
      if {![dict size $wanted]} {
        error "the layout's net list is empty"
      }
    }
    lassign [views_parse_spef [views_file [views_spef_name $corner]]] unit design nets
    set faults {}
    if {$design ne "ddm"} {
      lappend faults "the SPEF is of design '$design'"
    }
    set factor [views_cap_factor $corner]
    if {[lindex $unit 1] ne "PF" || abs([lindex $unit 0] - $factor) > $tolerance} {
      lappend faults "capacitance unit '$unit', where the corner takes $factor PF"
    }
    set missing {}
    foreach name [dict keys $wanted] {
      if {![dict exists $nets $name]} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      lappend faults "[llength $missing] of [dict size $wanted] nets without parasitics: [views_some $missing 3]"
    }
    if {[llength $faults]} {
      error [join $faults "; "]
    }
    format "%d of %d nets of the layout, %d nets in all, capacitance unit %s PF" \
      [dict size $wanted] [dict size $wanted] [dict size $nets] [lindex $unit 0]
  }
}

set period [views_period $variant]
foreach mode $views_modes {
  views_check sdc_$mode {
    set text [views_read [views_file ddm_$mode.sdc]]
    if {$mode eq "func"} {
      set expected [list clk $period pclk 20.0]
    } else {
      set expected [list clk 40.0 pclk 40.0]
    }
    set faults {}
    set found {}
    foreach {clock want} $expected {
      if {![regexp "(?n)^create_clock -name $clock -period (\\S+) " $text -> value]} {
        lappend faults "no clock $clock"
      } elseif {abs($value - $want) > $tolerance} {
        lappend faults "$clock has the period $value ns, not $want ns"
      } else {
        lappend found "$clock [format %g $value] ns"
      }
      if {![regexp "(?n)^set_propagated_clock \\\[get_clocks \\{$clock\\}\\\]" $text]} {
        lappend faults "$clock is not propagated"
      }
    }
    if {![regexp {(?n)^set_driving_cell } $text]} {
      lappend faults "no set_driving_cell: not the SDC as sign-off reads it"
    }
    if {[llength $faults]} {
      error [join $faults "; "]
    }
    join $found ", "
  }
}

# Session run times
foreach path [lsort [glob -nocomplain -directory [file join $work times] *]] {
  views_figure [format "time %-28s %s s" [file tail $path] [string trim [views_read $path]]]
}

# Report
set failed 0
set lines [list "Checks of the views of revision $variant (clk [format %g $period] ns), in $views, from $layout_dir" ""]
foreach result $results {
  lassign $result verdict name detail
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend lines [format "%-4s %-24s %s" $verdict $name $detail]
}
lappend lines "" {*}$figures ""
lappend lines [expr {$failed ? "VIEWS FAIL ($failed of [llength $results] checks)" : "VIEWS PASS ([llength $results] checks)"}]
ddm_write_file $report "[join $lines \n]\n"
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
