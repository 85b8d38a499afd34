# Pseudo-random data shifted through every chain, each macro at 0.05 mW. The
# partition's own run reads its functional power, so each copy counts here with
# the power of the partition's shift variant (run stop-11, 8.56 mW). The bench
# run also carries functional traffic before and after the scan load, which
# the power of this variant includes.
[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeregfile_128x64 = 0.05
macro_mw.rri_stop = 8.56
