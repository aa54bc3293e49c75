# -----------------------------------------------------------------------------
# tools/equiv/lp.tcl: lp netlist against m2, register to register
# -----------------------------------------------------------------------------

package require json

# An error anywhere is a failure, with a verdict file.
if {![info exists lp_inner]} {
  set lp_inner 1
  if {[catch {source [info script]} message]} {
    if {[llength [info procs fail]]} {
      fail 5 "stopped by an error: [lindex [split $message \n] 0]"
    }
    puts stderr "equiv lp: stopped by an error: $message"
    exit 5
  }
  exit 0
}

set eq_dir [file normalize [file dirname [info script]]]
set root [file normalize [file join $eq_dir .. ..]]
source [file join $root flow config.tcl]

# functional mode: scan held off
set constants {scan_en 0 test_mode 0}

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
  puts stderr "equiv lp: $message"
  finish $code $message
}

proc usage {} {
  puts stderr "usage: tclsh tools/equiv/lp.tcl CANDIDATE \[--golden NETLIST\] \[--design JSON\] \[--name NAME\] \[--threads N\] \[--budget SECONDS\] \[--verdict FILE --label LABEL\]"
  finish 4 "usage error"
}

# ---------------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------------
set candidate ""
set golden [file join $root build ddm_m2 1_synth.v]
set design_file [file join $root design_lp.json]
set name lp_m2
set threads 4
set budget 600
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    --golden {
      set golden [lindex $argv [incr i]]
    }
    --design {
      set design_file [lindex $argv [incr i]]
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
      if {[string match -* $word] || $candidate ne ""} {
        usage
      }
      set candidate $word
    }
  }
}
if {$candidate eq "" || ($verdict ne "" && $label eq "")} {
  usage
}
if {$verdict ne ""} {
  set verdict [file normalize $verdict]
  file delete $verdict
}
if {![string is integer -strict $threads] || ![string is integer -strict $budget] || $budget < 1} {
  fail 4 "threads and budget must be whole numbers: $threads, $budget"
}
foreach file [list $candidate $golden $design_file] {
  if {![file isfile $file]} {
    fail 4 "no file $file"
  }
}
set candidate [file normalize $candidate]
set golden [file normalize $golden]

set channel [open [file normalize $design_file] r]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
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

# a path below the checkout, or through build/, as the reader knows it
proc short_path {path} {
  global root
  set build_real [exec realpath [file join $root build]]
  foreach {base shown} [list $build_real build [file normalize $root] ""] {
    if {[string first "$base/" $path] == 0} {
      set rest [string range $path [expr {[string length $base] + 1}] end]
      return [expr {$shown eq "" ? $rest : "$shown/$rest"}]
    }
  }
  return $path
}

# Synthesis appends the inferred cell to a register's name (acc_i[8]$_DFF_P_, and
# $_DFFE_PP_ for a register with a hold). A register moved from a hold to a clock gate
# changes only that suffix, and the checker's guess at such a pair turns a difference
# into no answer. The copies drop the suffix, so that every register pairs by its RTL
# name; two registers left with one name stop the run.
proc copy_without_suffixes {source target} {
  set text [read_file $source]
  set suffixes [dict create]
  foreach {whole name suffix} [regexp -all -inline {\\([^ \t\n]+)(\$_[A-Z0-9_]+_)[ \t\n]} $text] {
    dict set suffixes $name $suffix
  }
  regsub -all {\$_[A-Z0-9_]+_([ \t\n])} $text {\1} text
  set names [regexp -all -inline -line {^  [A-Za-z0-9_]+ (\\?[^ ]+) +\($} $text]
  set seen [dict create]
  foreach {line name} $names {
    if {[dict exists $seen $name]} {
      error "two instances of [file tail $source] are named $name without their cell suffix"
    }
    dict set seen $name 1
  }
  if {![dict size $seen]} {
    error "no instance found in $source"
  }
  write_file $target $text
  return $suffixes
}

proc seconds_since {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# ---------------------------------------------------------------------------------
# Run folder
# ---------------------------------------------------------------------------------
# by real path: build/ is a link, which the checker refuses, and the inputs one
# folder below it
set work [file join [exec realpath [file join $root build]] equiv $name]
file delete -force $work
file mkdir [file join $work in]
set golden_suffixes [copy_without_suffixes $golden [file join $work in golden.v]]
set candidate_suffixes [copy_without_suffixes $candidate [file join $work in candidate.v]]
set suffix_changes {}
dict for {register suffix} $golden_suffixes {
  if {[dict exists $candidate_suffixes $register] && [dict get $candidate_suffixes $register] ne $suffix} {
    lappend suffix_changes $register
  }
}
set golden_label [short_path $golden]
set candidate_label [short_path $candidate]

set constant_text {}
dict for {port value} $constants {
  lappend constant_text "$port: $value"
}
set template [read_file [file join $eq_dir lp.yaml]]
set job [string map [list \
  @TOP@ $top \
  @LIBERTY@ [join $ddm_lib_slow {, }] \
  @CLOCKS@ [join $clocks {, }] \
  @CONSTANTS@ [join $constant_text {, }] \
  @THREADS@ $threads \
  @BUDGET@ $budget] $template]
if {[regexp {@[A-Z]+@} $job left]} {
  fail 5 "tools/equiv/lp.yaml leaves $left unfilled"
}
write_file [file join $work job.yaml] $job

# ---------------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------------
# The outer limit is a guard for a checker that overruns its own budget.
set started [clock milliseconds]
set limit [expr {$budget + 120}]
cd $work
set code [catch {exec timeout --kill-after=30 $limit eqcheck --config job.yaml >& eqcheck.out} message options]
cd $root
set wall [seconds_since $started]
set exit_code 0
if {$code != 0} {
  set error_code [dict get $options -errorcode]
  if {[lindex $error_code 0] ne "CHILDSTATUS"} {
    fail 5 "the checker could not start: $message"
  }
  set exit_code [lindex $error_code 2]
}

# ---------------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------------
set report_path [file join $work report.json]
set report {}
if {[file exists $report_path]} {
  if {[catch {json::json2dict [read_file $report_path]} report]} {
    set report {}
  }
}
proc field {report args} {
  if {[dict exists $report {*}$args]} {
    return [dict get $report {*}$args]
  }
  return ""
}
set tool_verdict [field $report verdict]
set why [field $report why]
set claim [field $report claim]
set paired [field $report registers paired]
set unpaired [field $report registers unpaired]
set opened [field $report opened_count]
set stores [field $report counted stores]
set renamed [field $report registers renamed]
set turned_count [field $report registers turned_count]
set failing [field $report diagnosis failing_found]

# A pass stands only with a partner for every flip-flop: the registers left unpaired in
# each netlist must be exactly its clock gates, which the job opens into enables. The
# checker would let an unread register without a partner pass.
proc pairing_refusal {paired unpaired opened stores turned_count} {
  foreach value [concat [list $paired $turned_count] $unpaired $opened $stores] {
    if {![string is integer -strict $value]} {
      return "the report's register counts are missing or unreadable (paired $paired, unpaired $unpaired, clock gates $opened, stores $stores)"
    }
  }
  if {[llength $unpaired] != 2 || [llength $opened] != 2 || [llength $stores] != 2} {
    return "the report does not give register counts for both netlists"
  }
  foreach side {0 1} netlist {golden candidate} {
    set alone [lindex $unpaired $side]
    set gates [lindex $opened $side]
    if {$alone != $gates || [lindex $stores $side] != $paired + $alone} {
      return "registers without a partner in the $netlist: [expr {$alone - $gates}] beyond its $gates clock gates ($paired paired of [lindex $stores $side])"
    }
  }
  if {$turned_count != 0} {
    return "$turned_count registers pair with their complement"
  }
  return ""
}

set refusal ""
if {$exit_code == 0 && $tool_verdict eq "EQUIVALENT"} {
  set refusal [pairing_refusal $paired $unpaired $opened $stores $turned_count]
}
set passed [expr {$exit_code == 0 && $tool_verdict eq "EQUIVALENT" && $refusal eq ""}]

set text "Equivalence of the lp netlist with the m2 netlist, register to register\n"
append text "golden: $golden_label\n"
append text "candidate: $candidate_label\n"
append text "job: [file join $work job.yaml] (registers paired, clock gates as enables, scan_en and test_mode 0, $threads threads, budget $budget s)\n"
append text "run: [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}], $wall s, exit $exit_code\n\n"
append text "verdict: [expr {$tool_verdict eq "" ? "none (no report)" : $tool_verdict}]\n"
if {$paired ne ""} {
  append text "registers: $paired paired; unpaired (golden, candidate) $unpaired; clock gates opened $opened; stores $stores\n"
} else {
  append text "registers: stores (golden, candidate) [expr {$stores eq "" ? "not counted" : $stores}]; no pairing reported\n"
}
if {[llength $suffix_changes]} {
  append text "registers whose cell suffix differs (hold in m2, clock gate in lp): [llength $suffix_changes]\n"
}
if {[llength $renamed]} {
  append text "paired under another name: [llength $renamed]\n"
  foreach pair $renamed {
    append text "  [join $pair { = }]\n"
  }
}
if {$claim ne ""} {
  append text "claim: $claim\n"
}
if {$why ne ""} {
  append text "why: $why\n"
}
if {$failing ne ""} {
  append text "failing compare points found: $failing\n"
}
if {$refusal ne ""} {
  append text "refused: $refusal\n"
}
write_file [file join $work result.txt] $text
puts $text

set pairing_text ""
if {[llength $suffix_changes]} {
  append pairing_text ", [llength $suffix_changes] from a hold to a clock gate"
}
if {[llength $renamed]} {
  append pairing_text ", [llength $renamed] under another name"
}
if {$passed} {
  finish 0 "$candidate_label is equivalent to $golden_label register to register ($paired flip-flops paired$pairing_text, clock gates [join $opened { and }] as enables; $wall s)" $text
}
if {$refusal ne ""} {
  finish 1 "$candidate_label: proof passed but refused: $refusal ($wall s)" $text
}
switch -- $exit_code {
  1 {
    if {$tool_verdict eq "NOT-EQUIVALENT"} {
      set outcome "is not equivalent to $golden_label (exit 1): $why"
    } else {
      set outcome "failed against $golden_label with exit 1 but verdict '$tool_verdict': see $work/eqcheck.out"
    }
  }
  2 {
    set outcome "gave no answer against $golden_label (exit 2): $why"
  }
  124 - 137 {
    set outcome "gave no answer against $golden_label within $limit s (stopped, exit $exit_code)"
  }
  default {
    set outcome "could not be compared with $golden_label (exit $exit_code, verdict [expr {$tool_verdict eq "" ? "none" : $tool_verdict}]): see $work/eqcheck.out"
  }
}
finish [expr {$exit_code == 0 ? 1 : ($exit_code > 5 ? 5 : $exit_code)}] "$candidate_label $outcome ($wall s)" $text
