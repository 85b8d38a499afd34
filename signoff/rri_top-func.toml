# Every lane injecting under full traffic, each macro at 1.0 mW. Each partition
# counts with the power of its own sign-off run (the [[macro]] report).
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 1.0
