# Router repair settings

# laypnr's design repair also cures nets against crosstalk where no limit asks
# for it: nets into the inputs of hardened blocks, nets in the channels beside
# and over them, resets and long wires. At the top it found 1 slew violation
# and bought 2,996 buffers in 2,841 nets for these cures, every such net at
# most half of its slew limit before the repair. Sign-off times coupling as
# load without crosstalk windows and judges slew, capacitance and fanout by
# Liberty and the SDC, so the repair keeps to those limits alone.
set_signoff_parts -noise_cures 0

# Pad only the ends that miss the hold aim. By default laypnr's hold repair
# also keeps slack in hand at ends that already meet it: on the routed top it
# put 2,283 buffers on 33 failing ends and lifted the worst to +9.5 ps, where
# this option put 32 and reached +5.3 ps. The flow's hold repairs add these
# arguments to repair_timing -hold.
set ::hold_repair_args {-hold_missed_only}
