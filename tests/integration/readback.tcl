# Read-back of the hand-off views at one corner, as an integrator reads them. Run in openroad:
#   READBACK_PROCESS=SS READBACK_VIEWS=build/handoff READBACK_DIR=build/readback FLOW_HOME=/opt/orfs/flow \
#   openroad -no_init -exit tests/integration/readback.tcl
# READBACK_LIBERTY=derated reads the late and early Liberty views in place
# of the nominal one, and READBACK_CARRIERS=1 times one carrier in place of
# two, which the comparison with the block's own timing needs. The reports
# are named readback_[derated_][single_]PROCESS.
# It stops with an error when a view does not read or link, when the LEF and
# Liberty disagree, when a port is left without a budget, when check_setup
# finds an unconstrained path, or when a slack is negative.

foreach name {READBACK_PROCESS READBACK_VIEWS READBACK_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set process $::env(READBACK_PROCESS)
set views $::env(READBACK_VIEWS)
set out $::env(READBACK_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [info script]]
file mkdir $out

set model [expr {[info exists ::env(READBACK_LIBERTY)] ? $::env(READBACK_LIBERTY) : "nominal"}]
set lef $views/ussela_pnt.lef
set report_name readback
switch $model {
  nominal {
    set libraries [list {} $views/ussela_pnt_$process.lib]
  }
  derated {
    set libraries [list -max $views/ussela_pnt_late_$process.lib -min $views/ussela_pnt_early_$process.lib]
    append report_name _derated
  }
  default {
    error "READBACK_LIBERTY is $model, not nominal or derated"
  }
}
set count [expr {[info exists ::env(READBACK_CARRIERS)] ? $::env(READBACK_CARRIERS) : 2}]
switch $count {
  1 {
    set top ussela_pnt_single
    set netlist one_instance.v
    append report_name _single
  }
  2 {
    set top ussela_pnt_pair
    set netlist two_instances.v
  }
  default {
    error "READBACK_CARRIERS is $count, not 1 or 2"
  }
}
append report_name _$process
set carriers [lrange {u_carrier0 u_carrier1} 0 [expr {$count - 1}]]
set carrier_names [lmap name $carriers {string range $name 2 end}]
set sdc $views/ussela_pnt_func_$process.sdc
foreach path [list $lef {*}[dict values $libraries] $sdc] {
  if {![file exists $path]} {
    error "no view $path"
  }
}

# Fail on any warning or error that a step prints
proc strict {label script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set printed [utl::teeStringEnd]
  if {$failed} {
    error "$label: $message"
  }
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $printed problem]} {
    error "$label: $problem"
  }
}

# Views
# The kit's buffers come first, for the driving cells in the block's
# constraints, and they set the session's units to ps and fF.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
dict for {side liberty} $libraries {
  strict "Liberty" {
    read_liberty {*}$side $liberty
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
strict "LEF" {
  read_lef $lef
}
strict "link" {
  read_verilog $here/$netlist
  link_design $top
}

set master [[ord::get_db] findMaster ussela_pnt]
if {$master eq "NULL"} {
  error "the LEF has no macro ussela_pnt"
}
set lib_cells [get_lib_cells -quiet */ussela_pnt]
if {[llength $lib_cells] != [dict size $libraries]} {
  error "[dict size $libraries] Liberty views give [llength $lib_cells] cells ussela_pnt"
}
set block [ord::get_db_block]
foreach name $carriers {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ussela_pnt"} {
    error "$name is not linked to the LEF macro ussela_pnt"
  }
  if {[get_property [get_cells $name] ref_name] ne "ussela_pnt"} {
    error "$name is not linked to the Liberty cell ussela_pnt"
  }
}

# Pins
# The LEF and each Liberty view must name the same pins, and every signal
# pin of the LEF must lie on the block's edge. The network takes its pins
# from the LEF, so the Liberty's are read from its text.
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
foreach liberty [dict values $libraries] {
  set file [open $liberty]
  set liberty_pins [lsort [lmap {match pin} [regexp -all -inline {\mpin\("([^"]+)"\)} [read $file]] {set pin}]]
  close $file
  set differing {}
  foreach pin $lef_pins {
    if {$pin ni $liberty_pins} {
      lappend differing "LEF only $pin"
    }
  }
  foreach pin $liberty_pins {
    if {$pin ni $lef_pins} {
      lappend differing "Liberty only $pin"
    }
  }
  if {[llength $differing] > 0} {
    error "LEF and [file tail $liberty] pins differ: [lrange $differing 0 9]"
  }
}
set width [$master getWidth]
set height [$master getHeight]
set inside {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend inside [$mterm getName]
  }
}
if {[llength $inside] > 0} {
  error "[llength $inside] pins lie off the block's edge: [lrange $inside 0 9]"
}

# Placement
# The second carrier abuts the east edge of the first.
$block setDieArea [odb::new_Rect 0 0 [expr {$count * $width}] $height]
set x 0
foreach name $carriers {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation $x 0
  $inst setPlacementStatus FIRM
  incr x $width
}
set outline [format "%.3f x %.3f um" [ord::dbu_to_microns [expr {$count * $width}]] [ord::dbu_to_microns $height]]

# Budgets
# Each line of the block's constraints applies to the ports of each carrier.
# Clocks, resets and test pins are shared, so their lines apply once. The
# nominal model's arcs carry no derate. The block's derates then apply to
# its output arcs but not to its setup and hold arcs, and those on the SRAMs
# are left out, since the SRAMs lie inside the model. The derated views
# already carry the derates, so the carriers are held at 1.0 below.
set shared {core_clk core_rst_n reg_clk reg_rst_n test_mode scan_en}
set file [open $sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set budgeted {}
set skipped 0
foreach carrier $carrier_names {
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
    if {[string match "set_timing_derate*get_lib_cells*" $line]} {
      if {$carrier eq "carrier0"} {
        incr skipped
      }
      continue
    }
    set local 0
    set names {}
    set rewritten ""
    set rest $line
    while {[regexp -indices {\[get_ports \{([^\}]*)\}\]} $rest match name]} {
      set port [string range $rest {*}$name]
      if {$port ni $shared} {
        set local 1
        set port ${carrier}_$port
      }
      lappend names $port
      append rewritten [string range $rest 0 [expr {[lindex $match 0] - 1}]] "\[get_ports {$port}\]"
      set rest [string range $rest [expr {[lindex $match 1] + 1}] end]
    }
    append rewritten $rest
    if {!$local && $carrier ne "carrier0"} continue
    strict "constraints" {
      uplevel #0 $rewritten
    }
    if {[regexp {^(set_input_delay|set_output_delay|set_case_analysis) } $rewritten]} {
      foreach port $names {
        dict set budgeted $port 1
      }
    }
  }
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set unbudgeted {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![dict exists $budgeted $name]} {
    lappend unbudgeted $name
  }
}
if {[llength $unbudgeted] > 0} {
  error "[llength $unbudgeted] ports have no budget: [lrange $unbudgeted 0 9]"
}
if {$model eq "derated"} {
  foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay [get_cells $carriers]
  }
}

# Unconstrained paths
# scan_out is held low outside test mode, so the functional model has no arc
# to it and its ports have no arrival. Those ports alone may be listed.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set checked [split [string trim [utl::teeStringEnd]] "\n"]
set held_low {}
set problems {}
foreach line $checked {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} continue
  if {[regexp {^carrier[01]_scan_out\[[0-7]\]$} $line]} {
    lappend held_low $line
  } else {
    lappend problems $line
  }
}
if {[llength $problems] > 0} {
  error "check_setup is not clean at $process:\n[join $checked "\n"]"
}

# Slack at the top, per carrier and interface
proc worst {side direction ports} {
  set paths [find_timing_paths -path_delay $side $direction $ports]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

proc slack_text {slack} {
  return [expr {$slack eq "" ? "none" : [format "%+.1f" $slack]}]
}

set interfaces {
  "tone input" -from {in_valid in_tone0[*] in_tone1[*] in_index[*] in_sym_first in_slot_first in_burst_end}
  "in_ready" -to {in_ready}
  "tone output" -to {out_valid out_tone0[*] out_tone1[*] out_index[*] out_sym_first out_slot_first out_burst_end}
  "out_ready" -from {out_ready}
  "register inputs" -from {csr_req csr_write csr_addr[*] csr_wdata[*]}
  "register outputs" -to {csr_ack csr_rdata[*]}
  "scan_in" -from {scan_in[*]}
}
set lines {}
lappend lines "Read-back of the hand-off views of ussela_pnt at $process, functional mode, $model Liberty"
lappend lines "read: [file tail $lef] with the kit's technology LEF, [join [lmap liberty [dict values $libraries] {file tail $liberty}] ", "], [file tail $sdc]"
lappend lines "top $top, [expr {$count == 1 ? "one instance" : "two instances abutted"}], outline $outline, [llength $lef_pins] pins each, LEF and Liberty agree"
lappend lines "budgets: [dict size $budgeted] ports, $skipped SRAM derate lines left out"
lappend lines "no arc in the functional model: [llength $held_low] scan_out ports, held low outside test mode"
lappend lines [format "%-18s %-9s %12s %12s" interface carrier "setup (ps)" "hold (ps)"]
set failures 0
foreach {label direction names} $interfaces {
  foreach carrier $carrier_names {
    set ports [get_ports [lmap name $names {string cat ${carrier}_ $name}]]
    set setup [worst max $direction $ports]
    set hold [worst min $direction $ports]
    lappend lines [format "%-18s %-9s %12s %12s" $label $carrier [slack_text $setup] [slack_text $hold]]
    foreach slack [list $setup $hold] {
      if {$slack ne "" && $slack < 0} {
        incr failures
      }
    }
  }
}
foreach name {core_rst_n reg_rst_n} {
  lappend lines [format "%-18s %-9s %12s %12s" $name shared [slack_text [worst max -from [get_ports $name]]] [slack_text [worst min -from [get_ports $name]]]]
}
lappend lines [format "top: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  incr failures
}

set report [open $out/$report_name.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1 > $out/$report_name.rpt
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1 >> $out/$report_name.rpt

if {$failures > 0} {
  error "negative slack at the top at $process"
}
