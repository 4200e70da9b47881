# Synthesis of tc_fpga_top, run after read_slang --keep-hierarchy has elaborated the sources
hierarchy -check -top tc_fpga_top

# Link units keep their hierarchy, so that the region table names their cells exactly
setattr -mod -set keep_hierarchy 1 tc_link_align* tc_link_deskew* tc_link_decode* tc_link_framer*
setattr -mod -set keep_hierarchy 1 tc_link_train* tc_link_counters* tc_link_bridge*
synth_ecp5 -nowidelut -top tc_fpga_top -run begin:coarse

# SDRAM pin registers, one per pin
# Keep them apart. Otherwise opt_merge joins the 16 equal DQ enables and the two equal
# masks, and sdram_a and sdram_ba with the held copies that load the same value, and
# nextpnr cannot pack a register that drives more than its own pin. Both sides of a pair
# need the attribute, because opt_merge folds an unmarked twin into a marked register.
select -set pin_registers tc_sdram*/o:sdram_* %ci3:+[Q,Y,A] t:$aldff %i
select -assert-count 23 @pin_registers
select -set held_copies @pin_registers %ci1:+[D] %co1:+[D] t:$aldff %i @pin_registers %d
select -assert-count 2 @held_copies
setattr -set keep 1 @pin_registers @held_copies
synth_ecp5 -nowidelut -top tc_fpga_top -run coarse:map_ffs

# DQ buffers, so that each enable register drives the T input of its pin directly
iopadmap -bits -tinoutpad BB ~T:O:I:B w:sdram_dq
synth_ecp5 -nowidelut -top tc_fpga_top -run map_ffs:
select -assert-count 40 tc_fpga_top/t:tc_link_align* tc_fpga_top/t:tc_link_deskew* \
  tc_fpga_top/t:tc_link_decode* tc_fpga_top/t:tc_link_framer* tc_fpga_top/t:tc_link_train* \
  tc_fpga_top/t:tc_link_counters* tc_fpga_top/t:tc_link_bridge*

# SDRAM registers in the I/O cells
# Marked flops go into the IOLOGIC of their pin: 37 output registers, 16 DQ enables and the
# 16 DQ captures. sdram_cs_n has no register, because every command keeps it low. None may
# have a clock enable. The three flops of a DQ cell share one, and nextpnr gives them all
# the enable of one of them, or none, without a warning.
select -set dq_buffers w:sdram_dq %x:+[B] t:TRELLIS_IO %i
select -assert-count 16 @dq_buffers
select -set output_registers o:sdram_* %ci1:+[Q] @dq_buffers %x:+[I,T] @dq_buffers %d \
  %ci1:+[Q] %u t:TRELLIS_FF %i
select -assert-count 53 @output_registers
select -set dq_captures @dq_buffers %x:+[O] @dq_buffers %d %co1:+[DI] t:TRELLIS_FF %i
select -assert-count 16 @dq_captures
select -assert-none @output_registers @dq_captures %u r:CEMUX=CE %i
setattr -set syn_useioff 1 -set ioff_dir "output" @output_registers
setattr -set syn_useioff 1 -set ioff_dir "input" @dq_captures

tee -o stat.txt stat
