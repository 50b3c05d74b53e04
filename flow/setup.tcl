# ======================================================================
# setup.tcl    Libraries, corners and parasitics for the layout
# ======================================================================

set flow_dir [file dirname [file normalize [info script]]]
set root     [file dirname $flow_dir]
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef
set lib_dir  $platform/lib/NLDM

if {[info exists ::env(RESULTS_DIR)]} {
  set results [file normalize $::env(RESULTS_DIR)]
} else {
  set results $root/build/psd_top
}
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file [file normalize $::env(SDC_FILE)]
} else {
  set sdc_file $root/constraints/psd_top.func.sdc
}
set shift_sdc_file $root/constraints/psd_top.shift.sdc
if {[info exists ::env(REPORTS_DIR)]} {
  set reports [file normalize $::env(REPORTS_DIR)]
} else {
  set reports $root/build/flow/reports
}
file mkdir $results $reports

set_thread_count 8

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_256x32.lef

# ----------------------------------------------------------------------
# Timing views, slow and fast corners
# ----------------------------------------------------------------------

define_corners slow fast

foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macros ship a typical view only, so both corners read it.
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}

# ----------------------------------------------------------------------
# Cells kept out of the layout
# ----------------------------------------------------------------------

# Fractional drives are barred by the kit. DFFHQx4 and the low-phase
# flops have no scan twin, and drive-1 SLVT cells are banned by the
# coming kit update, so repair must not bring any of them in.
set dont_use_cells {
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*
  DFFL*_ASAP7_75t_*
  SDFL*_ASAP7_75t_*
  *x1_ASAP7_75t_SL
}
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------

# A build laid out under the kit update names the generated folder in
# UPDATED_KIT_DIR. Its ban joins the list above, and its layer values and
# extraction rules replace the platform's. The list covers every threshold
# voltage of the kit, of which only LVT and SLVT are read.
set rc_file   $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
if {[info exists ::env(UPDATED_KIT_DIR)]} {
  set kit_dir [file normalize $::env(UPDATED_KIT_DIR)]
  source $kit_dir/dont_use.tcl
  set banned_cells {}
  foreach name $kit_update_dont_use {
    if {[llength [get_lib_cells -quiet */$name]] > 0} {
      lappend banned_cells $name
    }
  }
  set_dont_use $banned_cells
  set rc_file   $kit_dir/setRC.tcl
  set rcx_rules $kit_dir/rcx_patterns.rules
}

# ----------------------------------------------------------------------
# Helpers shared by the stages
# ----------------------------------------------------------------------

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db] getDbuPerMicron])}]
}

# Warnings of a constraint read, less those that the tool settings list
# in SDC_HARMLESS_WARNINGS. Reading a mode that has a scene at each
# corner, or one whose scenes come later, gives notes of that kind.
proc real_warnings {messages} {
  set warnings [regexp -all -inline -nocase -line {^.*warning.*$} $messages]
  if {[info exists ::env(SDC_HARMLESS_WARNINGS)]} {
    foreach code $::env(SDC_HARMLESS_WARNINGS) {
      set warnings [lsearch -all -inline -not -glob $warnings "*$code*"]
    }
  }
  return $warnings
}

# The SDC must read without a single warning, since a name that matches
# nothing only warns and would leave its paths unconstrained.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc -mode func $file }
  puts -nonewline $messages
  set warnings [real_warnings $messages]
  if {[llength $warnings] > 0} {
    error "constraints: [llength $warnings] warnings while reading $file"
  }
}

proc load_stage {name} {
  global results sdc_file rc_file
  read_db $results/$name.odb
  read_constraints $sdc_file
  source $rc_file
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Every macro placed and fixed, inside the core, on the site grid in x,
# on the M4 track grid in y, and at least a spacing clear of every other
# macro, as abutting macros short their supply bars to the neighbour's
# obstruction.
proc check_macros {} {
  set core    [[block] getCoreArea]
  set site    [dbu 0.054]
  set track   [dbu 0.048]
  set spacing [dbu 0.2]
  set macros {}
  set faults 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [plain_name $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: macro $name is [$inst getPlacementStatus]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: macro $name lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % $site != 0 || [$box yMin] % $track != 0} {
      puts "check: macro $name is off grid at [$box xMin] [$box yMin]"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst} {
        break
      }
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] + $spacing && [$second xMin] < [$box xMax] + $spacing
          && [$box yMin] < [$second yMax] + $spacing && [$second yMin] < [$box yMax] + $spacing} {
        puts "check: macro $name overlaps or abuts [plain_name $other]"
        incr faults
      }
    }
  }
  if {[llength $macros] != 10 || $faults > 0} {
    error "check: [llength $macros] macros, $faults faults"
  }
  puts "check: 10 macros legal"
}

# Every supply pin on its net, and each net's grid joined from its pins.
proc check_supplies {args} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "check: $open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "check: supplies connected"
}

# The shift mode joins the functional one as a second mode with a scene
# at each corner, so that repair and reports cover its paths too.
proc add_shift_mode {} {
  global shift_sdc_file
  with_output_to_variable messages { read_sdc -mode shift $shift_sdc_file }
  puts -nonewline $messages
  set warnings [real_warnings $messages]
  if {[llength $warnings] > 0} {
    error "constraints: [llength $warnings] warnings while reading $shift_sdc_file"
  }
  set slow {}
  set fast {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_SS_* $name]} {
      lappend slow $name
    } elseif {[string match *_FF_* $name]} {
      lappend fast $name
    } elseif {$name ni $slow} {
      lappend slow $name
      lappend fast $name
    }
  }
  define_scene shift_slow -mode shift -liberty $slow
  define_scene shift_fast -mode shift -liberty $fast
  set_mode func
}

# Worst setup and hold slack of each scene, one line each
proc report_corner_slacks {stage {scenes {slow fast shift_slow shift_fast}}} {
  foreach name $scenes {
    puts [format "%s: %-10s setup %7.1f ps  hold %7.1f ps" $stage $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}
