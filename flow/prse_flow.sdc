source $::env(PRSE_FLOW)/prse_func.sdc

# SCAN ENABLE
# The flow leaves scan_en free, so that repair buffers its fanout and fixes hold on the
# scan paths. test_mode stays at 0, since it only selects the resets' bypass and shift mode
# holds both resets inactive.
unset_case_analysis [get_ports scan_en]
# Sign-off holds scan_en at 0 or 1 in each mode, so its own paths are never timed there.
set_false_path -from [get_ports scan_en]

# STREAM PORTS AGAINST THE NEIGHBOURS' CLOCK
# Sign-off times the stream ports from our own mean clock arrival. The FFT and transform engines
# clock their registers up to 350 ps after our clk pin at SS (scaled by our mean arrival at TT and
# FF), with 5% OCV on that latency, and make stream-ports times the ports so. The flow therefore
# asks for what that check needs beyond sign-off, from the fifth pass's mean arrivals of 299.0 ps
# at SS and 214.0 ps at FF:
#  - inputs' setup: the neighbours' late latency at SS, 1.05 x 350 = 367.5 ps, is 68.5 ps after our
#    mean, so the inputs' budgets grow by 70 ps;
#  - outputs' hold: their late latency at FF, 1.05 x 250.5 = 263.0 ps, is 49.0 ps after our mean.
#    The port delays count from the reference pin that at_mean_arrival chooses, and at FF the
#    seventh pass reached that pin 31.7 ps before the mean arrival that the check uses, so the
#    stream outputs keep 49.0 + 31.7 = 80.7 ps more hold, rounded up to 110 ps to cover the pin's
#    offset in another layout (run record of the seventh pass, Clock tree and stream ports). Their
#    setup budget is 425 ps of the 941 ps cycle, which leaves room for the hold delay. re_tready held by 22.6 ps at FF with 50 ps
#    there, and keeps it.
# The outputs' setup and the inputs' hold gain from the neighbours' later clock and are left alone.
set_input_delay {*}$core -max [expr { 380 + 70 }] $ingress_in
set_input_delay {*}$core -max [expr { 425 + 70 }] $stream_in
set_output_delay {*}$core -min -50 [get_ports re_tready]
set_output_delay {*}$core -min -110 $stream_out
