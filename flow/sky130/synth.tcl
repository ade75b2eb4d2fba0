# Yosys synthesis of one part of ete_top for one kit, shared by sky130 and IHP
yosys -import

set kit $::env(PORT_KIT)
set part $::env(PORT_PART)
set output $::env(PORT_OUT)
set wrappers {ete_sram_512x64 ete_clock_gate ete_sync ete_reset_sync}

# Kit
if {$kit eq "sky130"} {
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  set period_ps 11110
  set driver sky130_fd_sc_hd__buf_1
  set tie_high {sky130_fd_sc_hd__conb_1 HI}
  set tie_low {sky130_fd_sc_hd__conb_1 LO}
  set buffer {sky130_fd_sc_hd__buf_4 A X}
  set dont_use {*probe* *lpflow* *__dly* *__clkdly* *__dlclkp* *__sdlclkp*}
} else {
  set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  set period_ps 8695
  set driver sg13g2_buf_4
  set tie_high {sg13g2_tiehi L_HI}
  set tie_low {sg13g2_tielo L_LO}
  set buffer {sg13g2_buf_1 A X}
  set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -lib $cells
read_liberty -lib $sram

# Wrappers alone: kit cells and inverters
if {$part eq "wrappers"} {
  set top_args {}
  foreach wrapper $wrappers {
    lappend top_args --top $wrapper
  }
  read_slang {*}$::env(PORT_FILES) {*}$top_args

  yosys proc
  opt
  techmap
  abc -liberty $cells {*}$dont_use_args
  opt_clean -purge
  hilomap -hicell {*}$tie_high -locell {*}$tie_low
  check -assert -mapped
  tee -o $output.stat stat -liberty $cells -liberty $sram
  write_verilog -noattr -noexpr -nohex -nodec $output.v
  exit
}

# Elaboration, with the wrappers and the slice as black boxes
set top [expr {$part eq "slice" ? "ete_slice" : "ete_top"}]
set boxes $wrappers
if {$part eq "top"} {
  lappend boxes ete_slice
}
set box_args {}
foreach box $boxes {
  lappend box_args --blackboxed-module $box
}
read_slang {*}$::env(PORT_FILES) --top $top {*}$box_args
hierarchy -check -top $top

# Black-box parameters
# Every ete_sync here is one bit wide and every slice has the default FIFO depth, so the parameters are dropped
# and the instances match the modules written by the wrapper and slice runs.
select -assert-none t:ete_sync r:WIDTH!=1 %i
select -assert-none t:ete_slice r:OUT_FIFO_DEPTH!=2 %i
setparam -unset WIDTH t:ete_sync
setparam -unset i t:ete_sync
setparam -unset OUT_FIFO_DEPTH t:ete_slice

# Generic synthesis
chformal -remove
synth -top $top -flatten

# Register names
# Each flop is named after the bit it drives, so both kits' netlists carry the same register names.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*_ t:\$_*DLATCH*_
opt_clean -purge

# Flops and logic
dfflibmap -liberty $cells {*}$dont_use_args
opt
setundef -zero
set constraints $output.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $driver"
puts $file "set_load 0.01"
close $file
abc -liberty $cells {*}$dont_use_args -D $period_ps -constr $constraints

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer
check -assert -mapped

# Reports and netlist
tee -o $output.stat stat -liberty $cells -liberty $sram
write_verilog -noattr -noexpr -nohex -nodec $output.v
