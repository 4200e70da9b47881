synth_ecp5 -top crossing_test_top

# Reset assertion across the die
# The launch flop sits by the pins and the synchronizer in the far corner, so the reset
# assertion has the longest routed delay of all crossings.
setattr -set BEL "X60/Y2/SLICED.FF0" c:clear_hold_TRELLIS_FF_Q
setattr -set BEL "X100/Y80/SLICEA.FF0" c:reset_stage_TRELLIS_FF_Q
setattr -set BEL "X100/Y80/SLICEA.FF1" c:reset_stage_TRELLIS_FF_Q_1
select -assert-count 3 a:BEL
