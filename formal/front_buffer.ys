# ============================================================================
# front_buffer.ys : miter of the scheduler and one mutant as AIGER
# ============================================================================
# Design and mutant, each flattened with its SCHED macro turned into ports
read_verilog -lib fakeram7_256x32.v
read_verilog -sv qm_flow_select.v qm_sram_256x32.v scheduler_design.v scheduler_mutant.v
proc
flatten
expose -evert scheduler_design/t:fakeram7_256x32 scheduler_mutant/t:fakeram7_256x32

cd scheduler_design
rename u_sched.u_macro.rd_out  sched_rd_out
rename u_sched.u_macro.ce_in   sched_ce_in
rename u_sched.u_macro.we_in   sched_we_in
rename u_sched.u_macro.addr_in sched_addr_in
rename u_sched.u_macro.wd_in   sched_wd_in

cd scheduler_mutant
rename u_sched.u_macro.rd_out  sched_rd_out
rename u_sched.u_macro.ce_in   sched_ce_in
rename u_sched.u_macro.we_in   sched_we_in
rename u_sched.u_macro.addr_in sched_addr_in
rename u_sched.u_macro.wd_in   sched_wd_in
cd

# Miter with its properties
read_verilog -formal front_buffer_miter.sv
hierarchy -check -top front_buffer_miter
proc
flatten
opt_clean

# Out-of-range bit selects read 0 on both sides, and every flop starts at 0
techmap
setundef -zero -init

# Properties and assumptions as AIGER outputs
async2sync
chformal -assume -early
formalff -clk2ff
setundef -undriven -anyseq
opt -fast
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit front_buffer.aig
