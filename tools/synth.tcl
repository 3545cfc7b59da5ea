# ARGUMENTS
foreach {option value} $argv {
  dict set given [string trimleft $option -] $value
}
foreach key {top reset sources libraries sdc netlist reports stages threads} {
  if {![dict exists $given $key]} { error "synth.tcl needs -$key" }
  set $key [dict get $given $key]
}
file mkdir $reports $stages

# LIBRARIES
set_thread_count $threads
read_liberty {*}$libraries

# Flip-flops without a scan twin stay out, because scan is swapped in after the
# floorplan: DFFHQx4 and DFFLQx4 have Q where SDFH has only QN, and the set and
# reset flop and the latches have no scan form at all.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# RVT is read for the clock gate that the RTL instantiates, and is not used otherwise.
set_dont_use {*_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# SLVT counts a third larger than its LVT twin, so it is taken only where a path needs it.
set_layout_estimate -figures {leak_price 0.35}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set_reset_inputs $reset
read_rtl -top $top -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Cells are timed 5% later than in layout, which leaves room for what placement loses.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $stages -removed $reports/removed.tsv

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
write_netlist $netlist
