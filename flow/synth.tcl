# Yosys synthesis of kinglet_top for the LFE5U-85F
yosys -import

set out $::env(FLOW_OUT)
file mkdir $out

# Sources, packages first
set packages [lsort [glob -nocomplain rtl/*/*_pkg.sv]]
set modules {}
foreach file [lsort [glob -nocomplain rtl/*/*.sv rtl/top/sim/*.sv]] {
    if {[lsearch -exact $packages $file] < 0} {
        lappend modules $file
    }
}
if {[llength $modules] == 0} {
    error "no RTL sources found under rtl/"
}

# The system-only run swaps the core for its stand-in
if {[info exists ::env(FLOW_CORE_STANDIN)] && $::env(FLOW_CORE_STANDIN) ne ""} {
    set index [lsearch -exact $modules rtl/sched/kh_sched_core.sv]
    if {$index < 0} {
        error "rtl/sched/kh_sched_core.sv not found"
    }
    set modules [lreplace $modules $index $index $::env(FLOW_CORE_STANDIN)]
}
set sources [concat $packages $modules]

# Device primitives are read from their simulation models for ports and
# parameters only, and stay black boxes that synth_ecp5 maps
set primitives {EHXPLLL DCSC ODDRX1F IDDRX1F IFS1P3DX OFS1P3DX DP16KD}
set blackbox_args {}
foreach name $primitives {
    lappend blackbox_args --blackboxed-module $name
}

# Elaboration
read_slang --allow-use-before-declare {*}$blackbox_args --top kinglet_top {*}$sources
hierarchy -check -top kinglet_top

# A register whose output is marked keep stays as written. Without this,
# opt_merge folds the per-core gate synchronizers and per-slot select copies
# into one register that fans out across the device.
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} c:* %i

# Mapping
synth_ecp5 -nowidelut -top kinglet_top

# SDRAM pin registers are marked for the I/O cells, where the controller's
# read timing expects them. Only registers that drive or sample a pin
# directly can be placed there.
select -set sdram_pads w:sdram_cke w:sdram_cs_n w:sdram_ras_n w:sdram_cas_n w:sdram_we_n \
    w:sdram_ba w:sdram_a w:sdram_dqm %u %u %u %u %u %u %u
select -set sdram_tbufs w:sdram_dq {%ci1:+$_TBUF_[Y]} {t:$_TBUF_} %i
select -set sdram_out @sdram_pads @sdram_tbufs {%ci1:+$_TBUF_[A]} w:* %i %u {%ci1:+TRELLIS_FF[Q]} t:TRELLIS_FF %i
select -set sdram_in w:sdram_dq {%co1:+TRELLIS_FF[DI]} t:TRELLIS_FF %i
setattr -set syn_useioff 1 -set ioff_dir {"output"} @sdram_out
setattr -set syn_useioff 1 -set ioff_dir {"input"} @sdram_in
tee -o $out/sdram_ioff.txt select -count @sdram_out
tee -a $out/sdram_ioff.txt select -count @sdram_in

# Netlist and report
write_json $out/kinglet.json
tee -o $out/synth_stat.txt stat
