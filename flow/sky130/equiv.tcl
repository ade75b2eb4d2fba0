# One kit's netlist of one part as an AIGER model, with the wrappers and the slice cut out
yosys -import

set kit $::env(PORT_KIT)
set top $::env(PORT_TOP)

if {$kit eq "sky130"} {
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
} else {
  set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
}

# Cell functions and black boxes
read_liberty -ignore_miss_func $cells
foreach netlist $::env(PORT_BOXES) {
  read_verilog -lib $netlist
}
read_verilog $::env(PORT_NETLIST)
hierarchy -check -top $top
flatten
splitnets
opt_clean -purge

# Cut points
# Every wrapper or slice instance becomes inputs (its outputs) and outputs (its inputs), named by instance, so the
# two kits' models meet at the same names.
expose -evert t:ete_*
select -assert-none t:ete_*

# Start state
# A flop starts at the value that its own asynchronous set or reset gives and any other flop at zero. On IHP a set
# register is a reset flop between inverters, so both kits then start from the same register values.
setattr -set init 1'1 t:\$_DFF_?N1_ t:\$_DFF_?P1_ t:\$_DFFE_?N1?_ t:\$_DFFE_?P1?_ %u %u %u %co:+\[Q\] w:* %i
setundef -init -zero

# Sequential AIG
async2sync
dffunmap
opt_clean -purge
aigmap
stat
write_aiger -zinit -symbols $::env(PORT_OUT)
