# -----------------------------------------------------------------------------
# tools/equiv/run.tcl: equivalence stage of a layout database
# -----------------------------------------------------------------------------

package require json

# An error anywhere in the stage is a failure, with a verdict file.
if {![info exists equiv_inner]} {
  set equiv_inner 1
  if {[catch {source [info script]} message]} {
    if {[llength [info procs fail]]} {
      fail 5 "stopped by an error: [lindex [split $message \n] 0]"
    }
    puts stderr "equiv: stopped by an error: $message"
    exit 5
  }
  exit 0
}

set eq_dir [file normalize [file dirname [info script]]]
# place and route: make exports DDM_PNR
set pnr [expr {[info exists ::env(DDM_PNR)] ? $::env(DDM_PNR) : "laypnr -exit"}]
set root [file normalize [file join $eq_dir .. ..]]
source [file join $root flow config.tcl]

# functional mode: scan held off
set scan_outputs {scan_out}
set constants {scan_en 0 test_mode 0}

# The verdict file, if asked for: first line PASS LABEL: ... or FAIL LABEL: ...
set verdict ""
set label ""

proc finish {code line {detail ""}} {
  global verdict label
  if {$verdict ne ""} {
    set outcome [expr {$code == 0 ? "PASS" : "FAIL"}]
    file mkdir [file dirname $verdict]
    set channel [open $verdict w]
    puts $channel "$outcome $label: $line"
    puts -nonewline $channel $detail
    close $channel
  }
  exit $code
}

proc fail {code message} {
  puts stderr "equiv: $message"
  finish $code $message
}

proc usage {} {
  puts stderr "usage: tclsh tools/equiv/run.tcl CHECKPOINT \[--golden NETLIST\] \[--design JSON\] \[--pairing FILE\] \[--name NAME\] \[--threads N\] \[--budget SECONDS\] \[--verdict FILE --label LABEL\]"
  finish 4 "usage error"
}

# ---------------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------------
set checkpoint ""
set golden [file join $ddm_build 1_synth.v]
set design_file [file join $root design.json]
set pairing ""
set name ""
set threads 4
set budget 1800
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    --golden {
      set golden [lindex $argv [incr i]]
    }
    --design {
      set design_file [lindex $argv [incr i]]
    }
    --pairing {
      set pairing [lindex $argv [incr i]]
    }
    --name {
      set name [lindex $argv [incr i]]
    }
    --threads {
      set threads [lindex $argv [incr i]]
    }
    --budget {
      set budget [lindex $argv [incr i]]
    }
    --verdict {
      set verdict [lindex $argv [incr i]]
    }
    --label {
      set label [lindex $argv [incr i]]
    }
    default {
      if {[string match -* $word] || $checkpoint ne ""} {
        usage
      }
      set checkpoint $word
    }
  }
}
if {$checkpoint eq "" || ($verdict ne "" && $label eq "")} {
  usage
}
if {$verdict ne ""} {
  set verdict [file normalize $verdict]
  file delete $verdict
}
foreach file [concat [list $checkpoint $golden $design_file] [expr {$pairing eq "" ? {} : [list $pairing]}]] {
  if {![file isfile $file]} {
    fail 4 "no file $file"
  }
}
set checkpoint [file normalize $checkpoint]
set golden [file normalize $golden]
if {[file extension $checkpoint] ni {.odb .def .v}} {
  fail 4 "$checkpoint is neither .odb, .def nor .v"
}
if {$name eq ""} {
  set build_ddm [file normalize $ddm_build]
  if {[string first "$build_ddm/" $checkpoint] == 0} {
    set relative [string range $checkpoint [expr {[string length $build_ddm] + 1}] end]
  } else {
    set relative [file tail $checkpoint]
  }
  set name [string map {/ _} [file rootname $relative]]
}

# ---------------------------------------------------------------------------------
# Design: top, RTL files, defines and clocks (design.json, or --design)
# ---------------------------------------------------------------------------------
set design_file [file normalize $design_file]
set channel [open $design_file r]
set design [json::json2dict [read $channel]]
close $channel
set defines [expr {[dict exists $design defines] ? [dict get $design defines] : {}}]

# Pairing list of a metal-only change: {spare register ...}. Only the listed spares are
# exempt from the unread rule, and each pairs with the golden register of that name.
set pairs {}
if {$pairing ne ""} {
  set pairing [file normalize $pairing]
  set channel [open $pairing r]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2 || ![string match spare_* [lindex $line 0]]} {
      close $channel
      fail 4 "$pairing line $number is not 'SPARE_FF_INSTANCE REGISTER': $line"
    }
    lappend pairs {*}$line
  }
  close $channel
  if {![llength $pairs]} {
    fail 4 "the pairing list $pairing names no spare"
  }
}
set top [dict get $design top]
set rtl_files {}
foreach file [dict get $design files] {
  lappend rtl_files [file join $root $file]
}
set clocks {}
foreach clock [dict get $design clocks] {
  lappend clocks [dict get $clock port]
}

# ---------------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------------
proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc now {} {
  return [clock milliseconds]
}

proc seconds_since {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# A command in a folder, its output in a log; returns its exit code.
proc run_logged {folder log args} {
  set here [pwd]
  cd $folder
  set code [catch {exec {*}$args >& $log} message options]
  cd $here
  if {$code == 0} {
    return 0
  }
  set error_code [dict get $options -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} {
    return [lindex $error_code 2]
  }
  # not started (missing program) or killed
  write_file [file join $folder $log.error] "$message\n$error_code\n"
  return 5
}

# A copy of a netlist without the outputs PORTS: each leaves the header and its
# declaration becomes a wire, so its driver stays and drives nothing outside.
proc strip_outputs {source target top ports} {
  set text [read_file $source]
  foreach port $ports {
    set text [strip_output $text $source $top $port]
  }
  write_file $target $text
}

proc strip_output {text source top port} {
  set header_re "module\\s+[string map {\\ \\\\} $top]\\s*\\((\[^;\]*)\\);"
  if {![regexp -indices $header_re $text whole list_range]} {
    error "equiv: no header of module $top in $source"
  }
  set ports {}
  foreach entry [split [string range $text {*}$list_range] ,] {
    set entry [string trim $entry]
    if {$entry ne $port} {
      lappend ports $entry
    }
  }
  set header "module $top ([join $ports {, }]);"
  set text [string replace $text {*}$whole $header]
  set declaration_re "output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  set count [regsub -all $declaration_re $text "wire\\1 $port;" text]
  if {$count != 1} {
    error "equiv: $source declares output $port $count times, not once"
  }
  return $text
}

# job template: each @KEY@ filled
proc fill_template {template target values} {
  set text [read_file $template]
  set mapping {}
  dict for {key value} $values {
    lappend mapping "@$key@" $value
  }
  set text [string map $mapping $text]
  if {[regexp {@[A-Z]+@} $text left]} {
    error "equiv: $template leaves $left unfilled"
  }
  write_file $target $text
}

# report of a check: verdict, claim, compare points
proc report_summary {path} {
  if {![file exists $path]} {
    return [dict create verdict "no report" claim "" why "" points "" stores ""]
  }
  set report [json::json2dict [read_file $path]]
  set points {}
  foreach entry [dict get $report designs] {
    lappend points [dict get $entry compare_points common]
  }
  set stores ""
  if {[dict exists $report counted stores]} {
    set stores [dict get $report counted stores]
  }
  # compare points that one design holds and the other lacks, such as the pins of a
  # register without a partner
  set one_sided {}
  foreach entry [dict get $report designs] {
    if {[dict exists $entry compare_points one_sided]} {
      lappend one_sided [dict get $entry compare_points one_sided]
    } else {
      lappend one_sided ""
    }
  }
  return [dict create verdict [dict get $report verdict] claim [dict get $report claim] \
    why [dict get $report why] points $points stores $stores one_sided $one_sided]
}

# A pass of the paired check stands only with a partner for every register: equal
# register counts and no one-sided compare point. The checker lets a register pass that
# nothing reads and that has no partner; only the spare registers, left out before, may
# be such (tools/equiv/spares.py).
proc unpaired {summary} {
  set stores [dict get $summary stores]
  set one_sided [dict get $summary one_sided]
  if {[llength $stores] != 2 || [llength $one_sided] != 2} {
    return "the report gives no register counts or one-sided compare points"
  }
  foreach count [concat $stores $one_sided] {
    if {![string is integer -strict $count]} {
      return "the report's register counts or one-sided compare points are unreadable: $stores, $one_sided"
    }
  }
  if {[lindex $stores 0] != [lindex $stores 1] || [lindex $one_sided 0] != 0 || [lindex $one_sided 1] != 0} {
    return "registers without a partner: [lindex $stores 0] in the golden, [lindex $stores 1] in the netlist, one-sided compare points [join $one_sided { and }]"
  }
  return ""
}

# ---------------------------------------------------------------------------------
# Run folder
# ---------------------------------------------------------------------------------
# by real path: build/ is a link, and the checker refuses links
set work [file join [exec realpath [file join $root build]] equiv $name]
file delete -force $work
file mkdir $work
set times {}
set started [now]
# names in the result: the golden netlist below the checkout, the design file
proc short_path {path} {
  global root
  foreach base [list [file normalize $root] [file normalize [file join $root build]] [exec realpath [file join $root build]]] {
    if {[string first "$base/" $path] == 0} {
      set rest [string range $path [expr {[string length $base] + 1}] end]
      return [expr {$base eq [file normalize $root] ? $rest : "build/$rest"}]
    }
  }
  return $path
}
set golden_label [short_path $golden]
set rtl_label [expr {[file tail $design_file] eq "design.json" ? "the RTL" : "the RTL of [file tail $design_file]"}]
puts "equiv: $checkpoint against $golden_label and $rtl_label, in $work"

# 1. layout netlist
set start [now]
set layout [file join $work layout.v]
if {[file extension $checkpoint] eq ".v"} {
  file copy $checkpoint $layout
} else {
  set env(DDM_CHECKPOINT) $checkpoint
  set env(DDM_NETLIST) $layout
  if {[run_logged $work write_netlist.log {*}$pnr [file join $eq_dir .. .. flow write_netlist.tcl]] != 0 || ![file exists $layout]} {
    fail 5 "the netlist of $checkpoint could not be written: see $work/write_netlist.log"
  }
}
dict set times "write the layout netlist" [seconds_since $start]

# 2. inputs without the scan outputs, RTL reference (the design file's defines in a
# first source file, which gatesyn ref reads before the RTL)
set start [now]
set define_files {}
if {[llength $defines]} {
  set define_text "// defines of [file tail $design_file], written by tools/equiv/run.tcl\n"
  foreach define $defines {
    append define_text "`define $define 1\n"
  }
  write_file [file join $work rtl defines.v] $define_text
  lappend define_files [file join $work rtl defines.v]
}
strip_outputs $golden [file join $work netlist in golden.v] $top $scan_outputs
strip_outputs $layout [file join $work rtl in candidate.v] $top $scan_outputs
set ref_command [list gatesyn ref --top $top]
foreach lib $ddm_lib_slow {
  lappend ref_command --lib $lib
}
foreach port $scan_outputs {
  lappend ref_command --remove-port $port
}
lappend ref_command --threads $threads --findings [file join $work rtl ref_findings.txt] \
  -o [file join $work rtl in ref.v] {*}$define_files {*}$rtl_files
if {[run_logged $work ref.log {*}$ref_command] != 0} {
  fail 5 "gatesyn ref failed: see $work/ref.log"
}
dict set times "prepare the inputs and the RTL reference" [seconds_since $start]

# 3. spare registers: the paired check gets the netlist without them once functional
# mode is shown to read none of them; otherwise it gets them all, and refuses them.
# The RTL check, whose registers are free, gets the whole netlist.
set start [now]
set spare_command [list python3 [file join $eq_dir spares.py] [file join $work rtl in candidate.v] \
  [file join $work netlist in candidate.v] --report [file join $work spares.txt] --liberty {*}$ddm_lib_slow]
dict for {port value} $constants {
  lappend spare_command --constant $port=$value
}
foreach {spare register} $pairs {
  lappend spare_command --pair $spare=$register
}
if {[llength $pairs]} {
  lappend spare_command --golden [file join $work netlist in golden.v]
}
set spare_code [run_logged $work spares.log {*}$spare_command]
set spare_line ""
if {[file exists [file join $work spares.txt]]} {
  set spare_line [lindex [split [read_file [file join $work spares.txt]] \n] 0]
}
switch -- $spare_code {
  0 {
    if {![file exists [file join $work netlist in candidate.v]] ||
        ![regexp {^(\d+) spare registers \(spare_\*\) read by nothing in functional mode} $spare_line -> spare_count]} {
      fail 5 "the spare register pre-pass left no netlist or no result line: see $work/spares.log"
    }
    set paired_text ""
    if {[llength $pairs] && ![regexp {, (\d+) paired by list \(([^)]*)\)} $spare_line -> paired_count paired_text]} {
      fail 5 "the spare register pre-pass gave no paired count for the pairing list: see $work/spares.log"
    }
  }
  1 {
    set spare_count ""
    file copy -force [file join $work rtl in candidate.v] [file join $work netlist in candidate.v]
  }
  default {
    fail 5 "the spare register pre-pass could not run (exit $spare_code): see $work/spares.log"
  }
}
dict set times "find the spare registers" [seconds_since $start]

set constant_text {}
dict for {port value} $constants {
  lappend constant_text "$port: $value"
}
set values [dict create \
  TOP $top \
  LIBERTY [join $ddm_lib_slow {, }] \
  CLOCKS [join $clocks {, }] \
  CONSTANTS [join $constant_text {, }] \
  THREADS $threads \
  BUDGET $budget]

# 4. both checks
set checks [list \
  netlist "layout netlist = $golden_label" \
  rtl "layout netlist = RTL[expr {[llength $defines] ? " of [file tail $design_file], defines [join $defines {, }]" : ""}]"]
set failed 0
set codes [dict create]
set refusals [dict create]
set lines {}
foreach {check title} $checks {
  set folder [file join $work $check]
  fill_template [file join $eq_dir $check.yaml] [file join $folder job.yaml] $values
  set start [now]
  set code [run_logged $folder eqcheck.out eqcheck --config job.yaml]
  dict set codes $check $code
  set wall [seconds_since $start]
  dict set times "check $check" $wall
  set summary [report_summary [file join $folder report.json]]
  set refusal ""
  if {$code == 0 && $check eq "netlist"} {
    set refusal [unpaired $summary]
  }
  if {$code != 0 || $refusal ne ""} {
    incr failed
  }
  set outcome [expr {$code == 0 && $refusal eq "" ? "PASS" : "FAIL"}]
  lappend lines [format "%-5s %-8s exit %d  %6s s  %s" $outcome $check $code $wall $title]
  lappend lines "      verdict: [dict get $summary verdict]"
  lappend lines "      compare points (golden, netlist): [dict get $summary points]; registers: [dict get $summary stores]; one-sided: [dict get $summary one_sided]"
  if {$code == 0} {
    lappend lines "      claim: [dict get $summary claim]"
  } else {
    lappend lines "      why: [dict get $summary why]"
  }
  if {$refusal ne ""} {
    lappend lines "      refused: $refusal"
  }
  dict set refusals $check $refusal
}
set spare_failed [expr {$spare_code != 0}]
dict set times total [seconds_since $started]

# A hint only, from file times: RTL newer than the golden netlist. The verdicts decide.
set newer {}
foreach file $rtl_files {
  if {[file mtime $file] > [file mtime $golden]} {
    lappend newer [file tail $file]
  }
}

set text "Equivalence of $checkpoint\n"
append text "golden netlist: $golden\n"
append text "RTL: [file tail $design_file][expr {[llength $defines] ? ", defines [join $defines {, }]" : ""}]\n"
if {[llength $pairs]} {
  append text "pairing list: $pairing ([join [lmap {spare register} $pairs {string cat $spare " = " $register}] {, }])\n"
}
if {[llength $newer]} {
  append text "note: RTL files newer than the golden netlist: [join $newer {, }]\n"
}
append text "run: [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}], $threads threads, budget $budget s per check\n\n"
append text "[expr {$spare_failed ? "FAIL" : "PASS"}]  spares   $spare_line\n"
append text "      (tools/equiv/spares.py, $work/spares.txt; [expr {$spare_failed ? "the netlist check gets every register" : "left out of the netlist check, which pairs every other register"}])\n"
append text "[join $lines \n]\n\nrun times (s)\n"
dict for {step seconds} $times {
  append text [format "  %-42s %8s\n" $step $seconds]
}
if {$spare_failed} {
  set spare_text $spare_line
} elseif {[llength $pairs]} {
  set spare_text "$spare_count spare registers unread, $paired_count paired by list ($paired_text; [file tail $pairing])"
} else {
  set spare_text "$spare_count spare registers (spare_*) read by nothing in functional mode"
}
if {$failed || $spare_failed} {
  set closing "FAIL: [expr {$spare_failed ? "$spare_text; " : ""}]$failed of 2 checks did not pass"
} else {
  set closing "PASS: both checks equivalent; $spare_text"
}
append text "\n$closing\n"
write_file [file join $work result.txt] $text
puts $text
set figures {}
foreach {check title} $checks {
  set figure "$check exit [dict get $codes $check] in [dict get $times "check $check"] s"
  if {[dict get $refusals $check] ne ""} {
    append figure " but refused: [dict get $refusals $check]"
  }
  lappend figures $figure
}
if {$failed || $spare_failed} {
  set outcome "[expr {$spare_failed ? "$spare_text; " : ""}]$failed of 2 checks not passed"
} else {
  set outcome "equivalent to $golden_label and $rtl_label; $spare_text"
}
set summary "[file tail $checkpoint]: $outcome ([join $figures {, }], total [dict get $times total] s)"
finish [expr {$failed || $spare_failed ? 1 : 0}] $summary $text
