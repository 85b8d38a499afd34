# Pseudo-random data shifted through every chain, each macro at 0.05 mW.
[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeregfile_128x64 = 0.05
