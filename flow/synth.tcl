# ==============================================================================
# synth.tcl
# Yosys synthesis of one level to the slow corner
# ==============================================================================

yosys -import
source $::env(FLOW_DIR)/kit.tcl

set design      $::env(DESIGN)
set netlist     $::env(RESULT)
set reports     $::env(REPORTS)
# A line "-f LIST" takes in another list's files
proc read_list {list} {
  set files {}
  set handle [open $list]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    } elseif {[regexp {^-f\s+(\S+)$} $line -> included]} {
      lappend files {*}[read_list $included]
    } else {
      lappend files $line
    }
  }
  close $handle
  return $files
}
set rtl_files [read_list $::env(RTL_LIST)]
set black_boxes [split [string trim $::env(BLACK_BOXES)]]

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

read_liberty -lib $kit_slow_lib
read_liberty -lib $kit_sram_slow_lib

set slang_args [list --top $design -D SYNTHESIS --ignore-assertions -j 1]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
foreach file $rtl_files {
  if {![file exists $file]} {
    error "RTL file $file is missing"
  }
  lappend slang_args $file
}
read_slang {*}$slang_args

# The slang frontend leaves initial values on registers that have none in the RTL
setattr -unset init
hierarchy -check -top $design

# A black box is instantiated without overrides, but slang writes its default
# parameters onto each instance, and the netlist must name the bare module
foreach module $black_boxes {
  foreach cell [split [string trim [tee -q -s result.string select -list "$design/t:$module"]] "\n"] {
    set dump [tee -q -s result.string dump $cell]
    foreach {-> parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
      setparam -unset $parameter $cell
    }
  }
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Each element of an unpacked array becomes a register word of its own here.
# The generic memory passes would merge neighbouring elements into wide words,
# and the flops of element 2 would then take the name of element 1.
yosys proc
yosys memory -nowiden -nordff

synth -top $design -flatten -booth -run :fine
synth -top $design -flatten -extra-map +/choices/kogge-stone.v -noabc -run fine:check
chformal -remove
delete {t:$print}

# Registers take the name of the signal that they drive, so that scan,
# constraints and reports can find them
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The test enable is tied low here and moved to test_mode in the scan step
set gate_min_width $::env(CLOCK_GATE_MIN_WIDTH)
if {$gate_min_width > 0} {
  clockgate -pos $kit_clock_gate GATE:CLK:GCLK -tie_lo SCE -min_net_size $gate_min_width
}

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

set dont_use_args {}
foreach cell $kit_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $kit_slow_lib {*}$dont_use_args
opt -purge

set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $kit_driver"
puts $handle "set_load 6.0"
close $handle

# The delay script: the default one gave slow logic on this kit
set abc_script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}
abc -liberty $kit_slow_lib {*}$dont_use_args -constr $constraints -script $abc_script

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf {*}$kit_buffer
check -assert -mapped

# ------------------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------------------

proc count_cells {pattern} {
  set result [tee -q -s result.string select -count $pattern]
  regexp {(\d+) objects} $result -> count
  return $count
}

set all_cells    [count_cells "$design/t:*"]
set buffers      [count_cells "$design/t:sg13g2_buf_*"]
set ties         [count_cells "$design/t:sg13g2_tie*"]
set macros       [count_cells "$design/t:RM_IHPSG13_*"]
set blocks       0
foreach module $black_boxes {
  incr blocks [count_cells "$design/t:$module"]
}
set flops        [count_cells "$design/t:sg13g2_*df*"]
set clock_gates  [count_cells "$design/t:$kit_clock_gate"]
set logic_cells  [expr {$all_cells - $buffers - $ties - $macros - $blocks}]

tee -q -o $reports/synth_stat.txt stat -liberty $kit_slow_lib -liberty $kit_sram_slow_lib
set stat_text [read [open $reports/synth_stat.txt]]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat_text -> chip_area

set summary [open $reports/synth_cells.txt w]
foreach {name value} [list \
    design      $design \
    logic_cells $logic_cells \
    flops       $flops \
    clock_gates $clock_gates \
    buffers     $buffers \
    ties        $ties \
    macros      $macros \
    blocks      $blocks \
    area_um2    $chip_area] {
  puts $summary [format "%-12s %s" $name $value]
  puts [format "SYNTH %-12s %s" $name $value]
}
close $summary

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $netlist.tmp
file rename -force $netlist.tmp $netlist
