yosys -import

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top kholm_demod
file mkdir $build/reports

# CELL LIBRARIES
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_libs [list \
  $sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
set stat_libs {}
foreach lib [concat $stdcell_lib $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend stat_libs -liberty $lib
}

# Clock cells come only from the RTL wrappers, scan flops only from the scan stage, and delay cells
# only from hold repair.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
              sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  lappend dont_use -dont_use $cell
}

# ELABORATION
read_slang --top $top --ignore-assertions {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# Every tap keeps its own slot-phase flops. Merged into one flop, they drove about 1,400 operand
# multiplexers through ten buffer levels, 1.5 ns over the period after placement.
yosys proc
setattr -set keep 1 {c:$driver$*.u_tap.phase}
select -assert-count 12 {c:$driver$*.u_tap.phase} a:keep %i

# Register arrays are mapped to flops before the memory passes of synth. Those passes merge ports
# with constant addresses into wide ports and can then widen the words, after which flop names no
# longer give the RTL word and bit that the register comparison pairs them by.
memory_collect
memory_map

# COARSE SYNTHESIS
# The fine pass runs without its own ABC step, whose fast mapping to generic gates turned the carry
# trees back into ripple chains: a 24-bit accumulator mapped 24 gates and 2.59 ns deep at slow that way.
# Logic is mapped once, below. Carries use Yosys's own Brent-Kung tree (15 gates and 1.69 ns for that
# accumulator): the Kogge-Stone tree (11 gates, 1.34 ns) added 1.25 % of cell area, and the global route
# of that netlist had not converged after 30 minutes of extra iterations.
synth -flatten -booth -top $top -run :fine
synth -noabc -top $top -run fine:
chformal -remove
delete t:\$print
renames -wire
opt -purge

# REGISTERS
techmap -map $platform/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

# LOGIC MAPPING
# The delay-mapping script (map -B) met 7 ns where the default area flow did not.
set abc_script $build/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set handle [open $build/abc.constr w]
puts $handle "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $handle
# ABC maps against one required time, the arrival of its deepest path, and recovers area on every
# shorter path up to that depth. Mapped with the rest of the flat design, the NCO's phase accumulation
# (the carrier loop's one register loop through a three-operand 24-bit adder) became a chain of 36 gates
# and 5.55 ns at slow with no wire. Its input cone, from the phase registers' D pins back to the
# registers, is therefore mapped first on its own, against its own deepest path.
select -set nco_phase t:sg13g2_dfrbpq_1 c:u_datapath.u_carrier_loop.u_nco.phase* %i
select -assert-count 24 @nco_phase
set gates {$_AND_,$_NAND_,$_OR_,$_NOR_,$_XOR_,$_XNOR_,$_ANDNOT_,$_ORNOT_,$_NOT_,$_BUF_,$_MUX_,$_NMUX_,$_AOI3_,$_OAI3_,$_AOI4_,$_OAI4_}
select -set nco_cone @nco_phase %ci1:+sg13g2_dfrbpq_1\[D\] %ci*:+$gates
tee -o $build/reports/synth_nco_cone.txt select -count @nco_cone
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use -constr $build/abc.constr -D 7270 @nco_cone
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use -constr $build/abc.constr -D 7270
tee -o $build/reports/synth_with_buffers.txt stat {*}$stat_libs

# ABC's fanout buffers are removed here, so placement buffers by distance.
set handle [open $build/unbuffer.v w]
foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  puts $handle "module $cell (input A, output X);\n  assign X = A;\nendmodule"
}
close $handle
techmap -map $build/unbuffer.v t:sg13g2_buf_*
opt_clean -purge

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -o $build/reports/synth.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
