# Shift power: pseudo-random data through every chain, each macro at 0.05 mW.
[power]
mode = "shift"
# The partition's clk pin carries a shift phase at 5 ns in this mode, so the
# bench runs its functional clock at that period too.
workload = "test=shift +period_ns=5.0"
macro_mw.fakeregfile_128x64 = 0.05
