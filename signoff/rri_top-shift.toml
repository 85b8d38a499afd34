# Pseudo-random data shifted through every chain, each macro at 0.05 mW. The
# partition's own report holds its functional power, so each copy counts here
# with the power of the partition's shift variant, which the build writes into
# build/rri_top/partition_power-shift.toml from that run's report. The bench
# run also carries functional traffic before and after the scan load, which
# the power of this variant includes.
[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeregfile_128x64 = 0.05
