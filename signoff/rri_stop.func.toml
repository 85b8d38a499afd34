# Functional power: every lane injecting under full traffic, each macro at
# 1.0 mW.
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 1.0
