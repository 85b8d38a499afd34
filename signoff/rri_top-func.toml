# Every lane injecting under full traffic, each macro at 1.0 mW. Each partition
# counts with the power of its own sign-off run under the functional workload
# (power_mw 68.6), until that run stands in this build.
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.rri_stop = 68.6
