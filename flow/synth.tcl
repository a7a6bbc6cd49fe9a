# Synthesis of one level, mapped for delay at the slow corner
yosys -import

set design $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/platform.tcl
source flow/$design.tcl

# Kit cells and macros as black boxes
foreach lib [concat $cell_libs(ss) $macro_libs] {
  read_liberty -lib $lib
}

# Sources, with the hardened partitions left as black boxes
set slang_args [list --top $design --ignore-assertions -j $::env(FLOW_THREADS)]
foreach module $hardened_blocks {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_FILES)
setattr -unset init
hierarchy -check -top $design

# Registers as in the RTL, where the level asks for it
set keep_registers [expr {[info exists keep_registers] && $keep_registers}]
if {$keep_registers} {
  yosys proc
  # Arrays word by word: the memory passes of generic synthesis widen the
  # words and so rename the flip-flops (a2_hold_q[4][19] as a2_hold_q[0][127])
  memory -nowiden
  # Kept until the generic passes end, so that equal flip-flops, such as
  # the broadcast register beside each partition, are not merged
  setattr -set keep 1 {t:$*dff*}
}

# Generic synthesis, flattened within the level
synth -top $design -flatten -noabc {*}$synth_options
opt -purge

# Registers are named after the signals they drive, so that netlists,
# timing reports and equivalence agree on them. On one-bit nets a
# register takes its own name rather than that of a one-bit port it
# drives (u_recip_depth.load for phase_q[4][0]).
if {$keep_registers} {
  setattr -unset keep {t:$_*DFF*}
  splitnets
  opt_clean -purge
}
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops from the primary flavour only. The reset synchronizers keep their
# asynchronous flops (DFFASRHQN), which logic mapping may not use.
set dont_use_args {}
set flop_dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
  if {$pattern ne "*DFFASRHQN*"} {
    lappend flop_dont_use_args -dont_use $pattern
  }
}
set seq_lib [lsearch -inline $cell_libs(ss) *SEQ_LVT_SS*]
dfflibmap -liberty $seq_lib {*}$flop_dont_use_args
opt

# Logic mapping for delay at the clock period
set constraint_file $out/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell [lindex $buffer_cell 0]"
# Load of four BUFx2 inputs
puts $constraint "set_load 3.898"
close $constraint

set abc_libs {}
foreach lib $cell_libs(ss) {
  foreach vt $abc_flavours {
    if {[string match "*_[dict get $vt_names $vt]_SS_*" [file tail $lib]]} {
      lappend abc_libs -liberty $lib
    }
  }
}
setundef -zero
set abc_args {}
if {$abc_script ne ""} {
  lappend abc_args -script $abc_script
}
abc -D $clock_period_ps -constr $constraint_file {*}$abc_args {*}$abc_libs {*}$dont_use_args
opt_clean -purge

# Netlist clean-up for the physical tools
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell A Y
opt_clean -purge
check -assert -mapped

# Cell report and netlist
set all_libs {}
foreach lib [concat $cell_libs(ss) $macro_libs] {
  lappend all_libs -liberty $lib
}
tee -o $out/1_synth_cells.txt stat {*}$all_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# A hardened block is built with its default parameters, and OpenSTA's
# reader takes no parameter list on an instance: drop the list that the
# front end leaves on each copy
if {[llength $hardened_blocks]} {
  set file [open $out/1_synth.v]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set skipping 0
  foreach line $lines {
    if {[regexp {^  (\S+) #\($} $line -> module] && [lsearch -exact $hardened_blocks $module] >= 0} {
      set skipping 1
      set held $module
    } elseif {$skipping && [regexp {^  \) (.*)$} $line -> rest]} {
      lappend kept "  $held $rest"
      set skipping 0
    } elseif {!$skipping} {
      lappend kept $line
    }
  }
  set file [open $out/1_synth.v w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
