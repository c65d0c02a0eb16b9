# Functional peak: a full sweep while orders arrive every cycle and every retire port is busy.
# Each macro's stated power at the core clock less the leakage that its Liberty copy keeps (0.1289 mW).
[power]
mode = "func"
workload = "test=workload"

[power.macro_mw]
fakeram_256x64 = 1.8711
fakeram7_256x256 = 4.8711
fakeram7_64x256 = 3.3711
fakeregfile_128x64 = 1.0711
