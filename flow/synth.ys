# Synthesis of tc_fpga_top, run after read_slang --keep-hierarchy has elaborated the sources
hierarchy -check -top tc_fpga_top

# Link units keep their hierarchy, so that the region table names their cells exactly
setattr -mod -set keep_hierarchy 1 tc_link_align* tc_link_deskew* tc_link_decode* tc_link_framer*
setattr -mod -set keep_hierarchy 1 tc_link_train* tc_link_counters* tc_link_bridge*
synth_ecp5 -nowidelut -top tc_fpga_top
select -assert-count 40 tc_fpga_top/t:tc_link_align* tc_fpga_top/t:tc_link_deskew* \
  tc_fpga_top/t:tc_link_decode* tc_fpga_top/t:tc_link_framer* tc_fpga_top/t:tc_link_train* \
  tc_fpga_top/t:tc_link_counters* tc_fpga_top/t:tc_link_bridge*

# SDRAM read capture in the DQ input registers
# The capture flops of tc_sdram are the only loads of the DQ pins. Marking them here lets
# nextpnr pack each one into the IOLOGIC of its pin, so the chip RTL keeps a plain register.
select -assert-count 16 w:sdram_dq %co1:+[DI] t:TRELLIS_FF %i
setattr -set syn_useioff 1 -set ioff_dir "input" w:sdram_dq %co1:+[DI] t:TRELLIS_FF %i

tee -o stat.txt stat
