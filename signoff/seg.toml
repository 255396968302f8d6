include = "signoff/seg.limits.toml"
design = "design.json"

# At about 90,000 instances after the tree and repair, the tools take longer than their stock time-outs allow.
patience = 3

[files]
synth = "build/seg/synth.v"
odb = "build/seg/final.odb"
gds = "build/seg/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/seg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_shift.sdc"]

# Kit macros; the register file's shipped model has the wrong ports
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n"]
modes = ["func"]
reason = "reset pins, asynchronous at the pin, each through a two-register synchroniser of the clock it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.commit_gray", "u_burst_reader.free_gray"]
reason = "Gray counts of committed packets and of read beats, each stepping by one, into a two-register synchroniser of the other clock"

# Supply, fed from the parent's bump array: each rail on a 50 um pitch, the rails staggered by 25 um in x and y,
# the array centred on the core. Each 16 um pad feeds every M9 strap of its rail wholly under it, over the pad's length.
[power]
# Activity from the workload case, which sends a 64-sample burst every 68 core cycles
workload = "+case=workload"
sources.VDD = [
  ["M9", 24.16, 32.49], ["M9", 24.16, 34.49], ["M9", 24.16, 36.49], ["M9", 24.16, 38.49], ["M9", 24.16, 40.49], ["M9", 24.16, 42.49], ["M9", 24.16, 44.49], ["M9", 24.16, 46.49],
  ["M9", 18.16, 32.49], ["M9", 18.16, 34.49], ["M9", 18.16, 36.49], ["M9", 18.16, 38.49], ["M9", 18.16, 40.49], ["M9", 18.16, 42.49], ["M9", 18.16, 44.49], ["M9", 18.16, 46.49],
  ["M9", 24.16, 82.49], ["M9", 24.16, 84.49], ["M9", 24.16, 86.49], ["M9", 24.16, 88.49], ["M9", 24.16, 90.49], ["M9", 24.16, 92.49], ["M9", 24.16, 94.49], ["M9", 24.16, 96.49],
  ["M9", 18.16, 82.49], ["M9", 18.16, 84.49], ["M9", 18.16, 86.49], ["M9", 18.16, 88.49], ["M9", 18.16, 90.49], ["M9", 18.16, 92.49], ["M9", 18.16, 94.49], ["M9", 18.16, 96.49],
  ["M9", 24.16, 132.49], ["M9", 24.16, 134.49], ["M9", 24.16, 136.49], ["M9", 24.16, 138.49], ["M9", 24.16, 140.49], ["M9", 24.16, 142.49], ["M9", 24.16, 144.49], ["M9", 24.16, 146.49],
  ["M9", 18.16, 132.49], ["M9", 18.16, 134.49], ["M9", 18.16, 136.49], ["M9", 18.16, 138.49], ["M9", 18.16, 140.49], ["M9", 18.16, 142.49], ["M9", 18.16, 144.49], ["M9", 18.16, 146.49],
  ["M9", 24.16, 182.49], ["M9", 24.16, 184.49], ["M9", 24.16, 186.49], ["M9", 24.16, 188.49], ["M9", 24.16, 190.49], ["M9", 24.16, 192.49], ["M9", 24.16, 194.49], ["M9", 24.16, 196.49],
  ["M9", 18.16, 182.49], ["M9", 18.16, 184.49], ["M9", 18.16, 186.49], ["M9", 18.16, 188.49], ["M9", 18.16, 190.49], ["M9", 18.16, 192.49], ["M9", 18.16, 194.49], ["M9", 18.16, 196.49],
  ["M9", 24.16, 232.49], ["M9", 24.16, 234.49], ["M9", 24.16, 236.49], ["M9", 24.16, 238.49], ["M9", 24.16, 240.49], ["M9", 24.16, 242.49], ["M9", 24.16, 244.49], ["M9", 24.16, 246.49],
  ["M9", 18.16, 232.49], ["M9", 18.16, 234.49], ["M9", 18.16, 236.49], ["M9", 18.16, 238.49], ["M9", 18.16, 240.49], ["M9", 18.16, 242.49], ["M9", 18.16, 244.49], ["M9", 18.16, 246.49],
  ["M9", 24.16, 282.49], ["M9", 24.16, 284.49], ["M9", 24.16, 286.49], ["M9", 24.16, 288.49], ["M9", 24.16, 290.49], ["M9", 24.16, 292.49], ["M9", 24.16, 294.49], ["M9", 24.16, 296.49],
  ["M9", 18.16, 282.49], ["M9", 18.16, 284.49], ["M9", 18.16, 286.49], ["M9", 18.16, 288.49], ["M9", 18.16, 290.49], ["M9", 18.16, 292.49], ["M9", 18.16, 294.49], ["M9", 18.16, 296.49],
  ["M9", 24.16, 332.49], ["M9", 24.16, 334.49], ["M9", 24.16, 336.49], ["M9", 24.16, 338.49], ["M9", 24.16, 340.49], ["M9", 24.16, 342.49], ["M9", 24.16, 344.49], ["M9", 24.16, 346.49],
  ["M9", 18.16, 332.49], ["M9", 18.16, 334.49], ["M9", 18.16, 336.49], ["M9", 18.16, 338.49], ["M9", 18.16, 340.49], ["M9", 18.16, 342.49], ["M9", 18.16, 344.49], ["M9", 18.16, 346.49],
  ["M9", 24.16, 382.49], ["M9", 24.16, 384.49], ["M9", 24.16, 386.49], ["M9", 24.16, 388.49], ["M9", 24.16, 390.49], ["M9", 24.16, 392.49], ["M9", 24.16, 394.49], ["M9", 24.16, 396.49],
  ["M9", 18.16, 382.49], ["M9", 18.16, 384.49], ["M9", 18.16, 386.49], ["M9", 18.16, 388.49], ["M9", 18.16, 390.49], ["M9", 18.16, 392.49], ["M9", 18.16, 394.49], ["M9", 18.16, 396.49],
  ["M9", 24.16, 432.49], ["M9", 24.16, 434.49], ["M9", 24.16, 436.49], ["M9", 24.16, 438.49], ["M9", 24.16, 440.49], ["M9", 24.16, 442.49], ["M9", 24.16, 444.49], ["M9", 24.16, 446.49],
  ["M9", 18.16, 432.49], ["M9", 18.16, 434.49], ["M9", 18.16, 436.49], ["M9", 18.16, 438.49], ["M9", 18.16, 440.49], ["M9", 18.16, 442.49], ["M9", 18.16, 444.49], ["M9", 18.16, 446.49],
  ["M9", 72.16, 32.49], ["M9", 72.16, 34.49], ["M9", 72.16, 36.49], ["M9", 72.16, 38.49], ["M9", 72.16, 40.49], ["M9", 72.16, 42.49], ["M9", 72.16, 44.49], ["M9", 72.16, 46.49],
  ["M9", 66.16, 32.49], ["M9", 66.16, 34.49], ["M9", 66.16, 36.49], ["M9", 66.16, 38.49], ["M9", 66.16, 40.49], ["M9", 66.16, 42.49], ["M9", 66.16, 44.49], ["M9", 66.16, 46.49],
  ["M9", 72.16, 82.49], ["M9", 72.16, 84.49], ["M9", 72.16, 86.49], ["M9", 72.16, 88.49], ["M9", 72.16, 90.49], ["M9", 72.16, 92.49], ["M9", 72.16, 94.49], ["M9", 72.16, 96.49],
  ["M9", 66.16, 82.49], ["M9", 66.16, 84.49], ["M9", 66.16, 86.49], ["M9", 66.16, 88.49], ["M9", 66.16, 90.49], ["M9", 66.16, 92.49], ["M9", 66.16, 94.49], ["M9", 66.16, 96.49],
  ["M9", 72.16, 132.49], ["M9", 72.16, 134.49], ["M9", 72.16, 136.49], ["M9", 72.16, 138.49], ["M9", 72.16, 140.49], ["M9", 72.16, 142.49], ["M9", 72.16, 144.49], ["M9", 72.16, 146.49],
  ["M9", 66.16, 132.49], ["M9", 66.16, 134.49], ["M9", 66.16, 136.49], ["M9", 66.16, 138.49], ["M9", 66.16, 140.49], ["M9", 66.16, 142.49], ["M9", 66.16, 144.49], ["M9", 66.16, 146.49],
  ["M9", 72.16, 182.49], ["M9", 72.16, 184.49], ["M9", 72.16, 186.49], ["M9", 72.16, 188.49], ["M9", 72.16, 190.49], ["M9", 72.16, 192.49], ["M9", 72.16, 194.49], ["M9", 72.16, 196.49],
  ["M9", 66.16, 182.49], ["M9", 66.16, 184.49], ["M9", 66.16, 186.49], ["M9", 66.16, 188.49], ["M9", 66.16, 190.49], ["M9", 66.16, 192.49], ["M9", 66.16, 194.49], ["M9", 66.16, 196.49],
  ["M9", 72.16, 232.49], ["M9", 72.16, 234.49], ["M9", 72.16, 236.49], ["M9", 72.16, 238.49], ["M9", 72.16, 240.49], ["M9", 72.16, 242.49], ["M9", 72.16, 244.49], ["M9", 72.16, 246.49],
  ["M9", 66.16, 232.49], ["M9", 66.16, 234.49], ["M9", 66.16, 236.49], ["M9", 66.16, 238.49], ["M9", 66.16, 240.49], ["M9", 66.16, 242.49], ["M9", 66.16, 244.49], ["M9", 66.16, 246.49],
  ["M9", 72.16, 282.49], ["M9", 72.16, 284.49], ["M9", 72.16, 286.49], ["M9", 72.16, 288.49], ["M9", 72.16, 290.49], ["M9", 72.16, 292.49], ["M9", 72.16, 294.49], ["M9", 72.16, 296.49],
  ["M9", 66.16, 282.49], ["M9", 66.16, 284.49], ["M9", 66.16, 286.49], ["M9", 66.16, 288.49], ["M9", 66.16, 290.49], ["M9", 66.16, 292.49], ["M9", 66.16, 294.49], ["M9", 66.16, 296.49],
  ["M9", 72.16, 332.49], ["M9", 72.16, 334.49], ["M9", 72.16, 336.49], ["M9", 72.16, 338.49], ["M9", 72.16, 340.49], ["M9", 72.16, 342.49], ["M9", 72.16, 344.49], ["M9", 72.16, 346.49],
  ["M9", 66.16, 332.49], ["M9", 66.16, 334.49], ["M9", 66.16, 336.49], ["M9", 66.16, 338.49], ["M9", 66.16, 340.49], ["M9", 66.16, 342.49], ["M9", 66.16, 344.49], ["M9", 66.16, 346.49],
  ["M9", 72.16, 382.49], ["M9", 72.16, 384.49], ["M9", 72.16, 386.49], ["M9", 72.16, 388.49], ["M9", 72.16, 390.49], ["M9", 72.16, 392.49], ["M9", 72.16, 394.49], ["M9", 72.16, 396.49],
  ["M9", 66.16, 382.49], ["M9", 66.16, 384.49], ["M9", 66.16, 386.49], ["M9", 66.16, 388.49], ["M9", 66.16, 390.49], ["M9", 66.16, 392.49], ["M9", 66.16, 394.49], ["M9", 66.16, 396.49],
  ["M9", 72.16, 432.49], ["M9", 72.16, 434.49], ["M9", 72.16, 436.49], ["M9", 72.16, 438.49], ["M9", 72.16, 440.49], ["M9", 72.16, 442.49], ["M9", 72.16, 444.49], ["M9", 72.16, 446.49],
  ["M9", 66.16, 432.49], ["M9", 66.16, 434.49], ["M9", 66.16, 436.49], ["M9", 66.16, 438.49], ["M9", 66.16, 440.49], ["M9", 66.16, 442.49], ["M9", 66.16, 444.49], ["M9", 66.16, 446.49],
  ["M9", 126.16, 32.49], ["M9", 126.16, 34.49], ["M9", 126.16, 36.49], ["M9", 126.16, 38.49], ["M9", 126.16, 40.49], ["M9", 126.16, 42.49], ["M9", 126.16, 44.49], ["M9", 126.16, 46.49],
  ["M9", 120.16, 32.49], ["M9", 120.16, 34.49], ["M9", 120.16, 36.49], ["M9", 120.16, 38.49], ["M9", 120.16, 40.49], ["M9", 120.16, 42.49], ["M9", 120.16, 44.49], ["M9", 120.16, 46.49],
  ["M9", 114.16, 32.49], ["M9", 114.16, 34.49], ["M9", 114.16, 36.49], ["M9", 114.16, 38.49], ["M9", 114.16, 40.49], ["M9", 114.16, 42.49], ["M9", 114.16, 44.49], ["M9", 114.16, 46.49],
  ["M9", 126.16, 82.49], ["M9", 126.16, 84.49], ["M9", 126.16, 86.49], ["M9", 126.16, 88.49], ["M9", 126.16, 90.49], ["M9", 126.16, 92.49], ["M9", 126.16, 94.49], ["M9", 126.16, 96.49],
  ["M9", 120.16, 82.49], ["M9", 120.16, 84.49], ["M9", 120.16, 86.49], ["M9", 120.16, 88.49], ["M9", 120.16, 90.49], ["M9", 120.16, 92.49], ["M9", 120.16, 94.49], ["M9", 120.16, 96.49],
  ["M9", 114.16, 82.49], ["M9", 114.16, 84.49], ["M9", 114.16, 86.49], ["M9", 114.16, 88.49], ["M9", 114.16, 90.49], ["M9", 114.16, 92.49], ["M9", 114.16, 94.49], ["M9", 114.16, 96.49],
  ["M9", 126.16, 132.49], ["M9", 126.16, 134.49], ["M9", 126.16, 136.49], ["M9", 126.16, 138.49], ["M9", 126.16, 140.49], ["M9", 126.16, 142.49], ["M9", 126.16, 144.49], ["M9", 126.16, 146.49],
  ["M9", 120.16, 132.49], ["M9", 120.16, 134.49], ["M9", 120.16, 136.49], ["M9", 120.16, 138.49], ["M9", 120.16, 140.49], ["M9", 120.16, 142.49], ["M9", 120.16, 144.49], ["M9", 120.16, 146.49],
  ["M9", 114.16, 132.49], ["M9", 114.16, 134.49], ["M9", 114.16, 136.49], ["M9", 114.16, 138.49], ["M9", 114.16, 140.49], ["M9", 114.16, 142.49], ["M9", 114.16, 144.49], ["M9", 114.16, 146.49],
  ["M9", 126.16, 182.49], ["M9", 126.16, 184.49], ["M9", 126.16, 186.49], ["M9", 126.16, 188.49], ["M9", 126.16, 190.49], ["M9", 126.16, 192.49], ["M9", 126.16, 194.49], ["M9", 126.16, 196.49],
  ["M9", 120.16, 182.49], ["M9", 120.16, 184.49], ["M9", 120.16, 186.49], ["M9", 120.16, 188.49], ["M9", 120.16, 190.49], ["M9", 120.16, 192.49], ["M9", 120.16, 194.49], ["M9", 120.16, 196.49],
  ["M9", 114.16, 182.49], ["M9", 114.16, 184.49], ["M9", 114.16, 186.49], ["M9", 114.16, 188.49], ["M9", 114.16, 190.49], ["M9", 114.16, 192.49], ["M9", 114.16, 194.49], ["M9", 114.16, 196.49],
  ["M9", 126.16, 232.49], ["M9", 126.16, 234.49], ["M9", 126.16, 236.49], ["M9", 126.16, 238.49], ["M9", 126.16, 240.49], ["M9", 126.16, 242.49], ["M9", 126.16, 244.49], ["M9", 126.16, 246.49],
  ["M9", 120.16, 232.49], ["M9", 120.16, 234.49], ["M9", 120.16, 236.49], ["M9", 120.16, 238.49], ["M9", 120.16, 240.49], ["M9", 120.16, 242.49], ["M9", 120.16, 244.49], ["M9", 120.16, 246.49],
  ["M9", 114.16, 232.49], ["M9", 114.16, 234.49], ["M9", 114.16, 236.49], ["M9", 114.16, 238.49], ["M9", 114.16, 240.49], ["M9", 114.16, 242.49], ["M9", 114.16, 244.49], ["M9", 114.16, 246.49],
  ["M9", 126.16, 282.49], ["M9", 126.16, 284.49], ["M9", 126.16, 286.49], ["M9", 126.16, 288.49], ["M9", 126.16, 290.49], ["M9", 126.16, 292.49], ["M9", 126.16, 294.49], ["M9", 126.16, 296.49],
  ["M9", 120.16, 282.49], ["M9", 120.16, 284.49], ["M9", 120.16, 286.49], ["M9", 120.16, 288.49], ["M9", 120.16, 290.49], ["M9", 120.16, 292.49], ["M9", 120.16, 294.49], ["M9", 120.16, 296.49],
  ["M9", 114.16, 282.49], ["M9", 114.16, 284.49], ["M9", 114.16, 286.49], ["M9", 114.16, 288.49], ["M9", 114.16, 290.49], ["M9", 114.16, 292.49], ["M9", 114.16, 294.49], ["M9", 114.16, 296.49],
  ["M9", 126.16, 332.49], ["M9", 126.16, 334.49], ["M9", 126.16, 336.49], ["M9", 126.16, 338.49], ["M9", 126.16, 340.49], ["M9", 126.16, 342.49], ["M9", 126.16, 344.49], ["M9", 126.16, 346.49],
  ["M9", 120.16, 332.49], ["M9", 120.16, 334.49], ["M9", 120.16, 336.49], ["M9", 120.16, 338.49], ["M9", 120.16, 340.49], ["M9", 120.16, 342.49], ["M9", 120.16, 344.49], ["M9", 120.16, 346.49],
  ["M9", 114.16, 332.49], ["M9", 114.16, 334.49], ["M9", 114.16, 336.49], ["M9", 114.16, 338.49], ["M9", 114.16, 340.49], ["M9", 114.16, 342.49], ["M9", 114.16, 344.49], ["M9", 114.16, 346.49],
  ["M9", 126.16, 382.49], ["M9", 126.16, 384.49], ["M9", 126.16, 386.49], ["M9", 126.16, 388.49], ["M9", 126.16, 390.49], ["M9", 126.16, 392.49], ["M9", 126.16, 394.49], ["M9", 126.16, 396.49],
  ["M9", 120.16, 382.49], ["M9", 120.16, 384.49], ["M9", 120.16, 386.49], ["M9", 120.16, 388.49], ["M9", 120.16, 390.49], ["M9", 120.16, 392.49], ["M9", 120.16, 394.49], ["M9", 120.16, 396.49],
  ["M9", 114.16, 382.49], ["M9", 114.16, 384.49], ["M9", 114.16, 386.49], ["M9", 114.16, 388.49], ["M9", 114.16, 390.49], ["M9", 114.16, 392.49], ["M9", 114.16, 394.49], ["M9", 114.16, 396.49],
  ["M9", 126.16, 432.49], ["M9", 126.16, 434.49], ["M9", 126.16, 436.49], ["M9", 126.16, 438.49], ["M9", 126.16, 440.49], ["M9", 126.16, 442.49], ["M9", 126.16, 444.49], ["M9", 126.16, 446.49],
  ["M9", 120.16, 432.49], ["M9", 120.16, 434.49], ["M9", 120.16, 436.49], ["M9", 120.16, 438.49], ["M9", 120.16, 440.49], ["M9", 120.16, 442.49], ["M9", 120.16, 444.49], ["M9", 120.16, 446.49],
  ["M9", 114.16, 432.49], ["M9", 114.16, 434.49], ["M9", 114.16, 436.49], ["M9", 114.16, 438.49], ["M9", 114.16, 440.49], ["M9", 114.16, 442.49], ["M9", 114.16, 444.49], ["M9", 114.16, 446.49],
  ["M9", 174.16, 32.49], ["M9", 174.16, 34.49], ["M9", 174.16, 36.49], ["M9", 174.16, 38.49], ["M9", 174.16, 40.49], ["M9", 174.16, 42.49], ["M9", 174.16, 44.49], ["M9", 174.16, 46.49],
  ["M9", 168.16, 32.49], ["M9", 168.16, 34.49], ["M9", 168.16, 36.49], ["M9", 168.16, 38.49], ["M9", 168.16, 40.49], ["M9", 168.16, 42.49], ["M9", 168.16, 44.49], ["M9", 168.16, 46.49],
  ["M9", 174.16, 82.49], ["M9", 174.16, 84.49], ["M9", 174.16, 86.49], ["M9", 174.16, 88.49], ["M9", 174.16, 90.49], ["M9", 174.16, 92.49], ["M9", 174.16, 94.49], ["M9", 174.16, 96.49],
  ["M9", 168.16, 82.49], ["M9", 168.16, 84.49], ["M9", 168.16, 86.49], ["M9", 168.16, 88.49], ["M9", 168.16, 90.49], ["M9", 168.16, 92.49], ["M9", 168.16, 94.49], ["M9", 168.16, 96.49],
  ["M9", 174.16, 132.49], ["M9", 174.16, 134.49], ["M9", 174.16, 136.49], ["M9", 174.16, 138.49], ["M9", 174.16, 140.49], ["M9", 174.16, 142.49], ["M9", 174.16, 144.49], ["M9", 174.16, 146.49],
  ["M9", 168.16, 132.49], ["M9", 168.16, 134.49], ["M9", 168.16, 136.49], ["M9", 168.16, 138.49], ["M9", 168.16, 140.49], ["M9", 168.16, 142.49], ["M9", 168.16, 144.49], ["M9", 168.16, 146.49],
  ["M9", 174.16, 182.49], ["M9", 174.16, 184.49], ["M9", 174.16, 186.49], ["M9", 174.16, 188.49], ["M9", 174.16, 190.49], ["M9", 174.16, 192.49], ["M9", 174.16, 194.49], ["M9", 174.16, 196.49],
  ["M9", 168.16, 182.49], ["M9", 168.16, 184.49], ["M9", 168.16, 186.49], ["M9", 168.16, 188.49], ["M9", 168.16, 190.49], ["M9", 168.16, 192.49], ["M9", 168.16, 194.49], ["M9", 168.16, 196.49],
  ["M9", 174.16, 232.49], ["M9", 174.16, 234.49], ["M9", 174.16, 236.49], ["M9", 174.16, 238.49], ["M9", 174.16, 240.49], ["M9", 174.16, 242.49], ["M9", 174.16, 244.49], ["M9", 174.16, 246.49],
  ["M9", 168.16, 232.49], ["M9", 168.16, 234.49], ["M9", 168.16, 236.49], ["M9", 168.16, 238.49], ["M9", 168.16, 240.49], ["M9", 168.16, 242.49], ["M9", 168.16, 244.49], ["M9", 168.16, 246.49],
  ["M9", 174.16, 282.49], ["M9", 174.16, 284.49], ["M9", 174.16, 286.49], ["M9", 174.16, 288.49], ["M9", 174.16, 290.49], ["M9", 174.16, 292.49], ["M9", 174.16, 294.49], ["M9", 174.16, 296.49],
  ["M9", 168.16, 282.49], ["M9", 168.16, 284.49], ["M9", 168.16, 286.49], ["M9", 168.16, 288.49], ["M9", 168.16, 290.49], ["M9", 168.16, 292.49], ["M9", 168.16, 294.49], ["M9", 168.16, 296.49],
  ["M9", 174.16, 332.49], ["M9", 174.16, 334.49], ["M9", 174.16, 336.49], ["M9", 174.16, 338.49], ["M9", 174.16, 340.49], ["M9", 174.16, 342.49], ["M9", 174.16, 344.49], ["M9", 174.16, 346.49],
  ["M9", 168.16, 332.49], ["M9", 168.16, 334.49], ["M9", 168.16, 336.49], ["M9", 168.16, 338.49], ["M9", 168.16, 340.49], ["M9", 168.16, 342.49], ["M9", 168.16, 344.49], ["M9", 168.16, 346.49],
  ["M9", 174.16, 382.49], ["M9", 174.16, 384.49], ["M9", 174.16, 386.49], ["M9", 174.16, 388.49], ["M9", 174.16, 390.49], ["M9", 174.16, 392.49], ["M9", 174.16, 394.49], ["M9", 174.16, 396.49],
  ["M9", 168.16, 382.49], ["M9", 168.16, 384.49], ["M9", 168.16, 386.49], ["M9", 168.16, 388.49], ["M9", 168.16, 390.49], ["M9", 168.16, 392.49], ["M9", 168.16, 394.49], ["M9", 168.16, 396.49],
  ["M9", 174.16, 432.49], ["M9", 174.16, 434.49], ["M9", 174.16, 436.49], ["M9", 174.16, 438.49], ["M9", 174.16, 440.49], ["M9", 174.16, 442.49], ["M9", 174.16, 444.49], ["M9", 174.16, 446.49],
  ["M9", 168.16, 432.49], ["M9", 168.16, 434.49], ["M9", 168.16, 436.49], ["M9", 168.16, 438.49], ["M9", 168.16, 440.49], ["M9", 168.16, 442.49], ["M9", 168.16, 444.49], ["M9", 168.16, 446.49],
  ["M9", 222.16, 32.49], ["M9", 222.16, 34.49], ["M9", 222.16, 36.49], ["M9", 222.16, 38.49], ["M9", 222.16, 40.49], ["M9", 222.16, 42.49], ["M9", 222.16, 44.49], ["M9", 222.16, 46.49],
  ["M9", 216.16, 32.49], ["M9", 216.16, 34.49], ["M9", 216.16, 36.49], ["M9", 216.16, 38.49], ["M9", 216.16, 40.49], ["M9", 216.16, 42.49], ["M9", 216.16, 44.49], ["M9", 216.16, 46.49],
  ["M9", 222.16, 82.49], ["M9", 222.16, 84.49], ["M9", 222.16, 86.49], ["M9", 222.16, 88.49], ["M9", 222.16, 90.49], ["M9", 222.16, 92.49], ["M9", 222.16, 94.49], ["M9", 222.16, 96.49],
  ["M9", 216.16, 82.49], ["M9", 216.16, 84.49], ["M9", 216.16, 86.49], ["M9", 216.16, 88.49], ["M9", 216.16, 90.49], ["M9", 216.16, 92.49], ["M9", 216.16, 94.49], ["M9", 216.16, 96.49],
  ["M9", 222.16, 132.49], ["M9", 222.16, 134.49], ["M9", 222.16, 136.49], ["M9", 222.16, 138.49], ["M9", 222.16, 140.49], ["M9", 222.16, 142.49], ["M9", 222.16, 144.49], ["M9", 222.16, 146.49],
  ["M9", 216.16, 132.49], ["M9", 216.16, 134.49], ["M9", 216.16, 136.49], ["M9", 216.16, 138.49], ["M9", 216.16, 140.49], ["M9", 216.16, 142.49], ["M9", 216.16, 144.49], ["M9", 216.16, 146.49],
  ["M9", 222.16, 182.49], ["M9", 222.16, 184.49], ["M9", 222.16, 186.49], ["M9", 222.16, 188.49], ["M9", 222.16, 190.49], ["M9", 222.16, 192.49], ["M9", 222.16, 194.49], ["M9", 222.16, 196.49],
  ["M9", 216.16, 182.49], ["M9", 216.16, 184.49], ["M9", 216.16, 186.49], ["M9", 216.16, 188.49], ["M9", 216.16, 190.49], ["M9", 216.16, 192.49], ["M9", 216.16, 194.49], ["M9", 216.16, 196.49],
  ["M9", 222.16, 232.49], ["M9", 222.16, 234.49], ["M9", 222.16, 236.49], ["M9", 222.16, 238.49], ["M9", 222.16, 240.49], ["M9", 222.16, 242.49], ["M9", 222.16, 244.49], ["M9", 222.16, 246.49],
  ["M9", 216.16, 232.49], ["M9", 216.16, 234.49], ["M9", 216.16, 236.49], ["M9", 216.16, 238.49], ["M9", 216.16, 240.49], ["M9", 216.16, 242.49], ["M9", 216.16, 244.49], ["M9", 216.16, 246.49],
  ["M9", 222.16, 282.49], ["M9", 222.16, 284.49], ["M9", 222.16, 286.49], ["M9", 222.16, 288.49], ["M9", 222.16, 290.49], ["M9", 222.16, 292.49], ["M9", 222.16, 294.49], ["M9", 222.16, 296.49],
  ["M9", 216.16, 282.49], ["M9", 216.16, 284.49], ["M9", 216.16, 286.49], ["M9", 216.16, 288.49], ["M9", 216.16, 290.49], ["M9", 216.16, 292.49], ["M9", 216.16, 294.49], ["M9", 216.16, 296.49],
  ["M9", 222.16, 332.49], ["M9", 222.16, 334.49], ["M9", 222.16, 336.49], ["M9", 222.16, 338.49], ["M9", 222.16, 340.49], ["M9", 222.16, 342.49], ["M9", 222.16, 344.49], ["M9", 222.16, 346.49],
  ["M9", 216.16, 332.49], ["M9", 216.16, 334.49], ["M9", 216.16, 336.49], ["M9", 216.16, 338.49], ["M9", 216.16, 340.49], ["M9", 216.16, 342.49], ["M9", 216.16, 344.49], ["M9", 216.16, 346.49],
  ["M9", 222.16, 382.49], ["M9", 222.16, 384.49], ["M9", 222.16, 386.49], ["M9", 222.16, 388.49], ["M9", 222.16, 390.49], ["M9", 222.16, 392.49], ["M9", 222.16, 394.49], ["M9", 222.16, 396.49],
  ["M9", 216.16, 382.49], ["M9", 216.16, 384.49], ["M9", 216.16, 386.49], ["M9", 216.16, 388.49], ["M9", 216.16, 390.49], ["M9", 216.16, 392.49], ["M9", 216.16, 394.49], ["M9", 216.16, 396.49],
  ["M9", 222.16, 432.49], ["M9", 222.16, 434.49], ["M9", 222.16, 436.49], ["M9", 222.16, 438.49], ["M9", 222.16, 440.49], ["M9", 222.16, 442.49], ["M9", 222.16, 444.49], ["M9", 222.16, 446.49],
  ["M9", 216.16, 432.49], ["M9", 216.16, 434.49], ["M9", 216.16, 436.49], ["M9", 216.16, 438.49], ["M9", 216.16, 440.49], ["M9", 216.16, 442.49], ["M9", 216.16, 444.49], ["M9", 216.16, 446.49],
]
sources.VSS = [
  ["M9", 51.16, 7.49], ["M9", 51.16, 9.49], ["M9", 51.16, 11.49], ["M9", 51.16, 13.49], ["M9", 51.16, 15.49], ["M9", 51.16, 17.49], ["M9", 51.16, 19.49], ["M9", 51.16, 21.49],
  ["M9", 45.16, 7.49], ["M9", 45.16, 9.49], ["M9", 45.16, 11.49], ["M9", 45.16, 13.49], ["M9", 45.16, 15.49], ["M9", 45.16, 17.49], ["M9", 45.16, 19.49], ["M9", 45.16, 21.49],
  ["M9", 39.16, 7.49], ["M9", 39.16, 9.49], ["M9", 39.16, 11.49], ["M9", 39.16, 13.49], ["M9", 39.16, 15.49], ["M9", 39.16, 17.49], ["M9", 39.16, 19.49], ["M9", 39.16, 21.49],
  ["M9", 51.16, 57.49], ["M9", 51.16, 59.49], ["M9", 51.16, 61.49], ["M9", 51.16, 63.49], ["M9", 51.16, 65.49], ["M9", 51.16, 67.49], ["M9", 51.16, 69.49], ["M9", 51.16, 71.49],
  ["M9", 45.16, 57.49], ["M9", 45.16, 59.49], ["M9", 45.16, 61.49], ["M9", 45.16, 63.49], ["M9", 45.16, 65.49], ["M9", 45.16, 67.49], ["M9", 45.16, 69.49], ["M9", 45.16, 71.49],
  ["M9", 39.16, 57.49], ["M9", 39.16, 59.49], ["M9", 39.16, 61.49], ["M9", 39.16, 63.49], ["M9", 39.16, 65.49], ["M9", 39.16, 67.49], ["M9", 39.16, 69.49], ["M9", 39.16, 71.49],
  ["M9", 51.16, 107.49], ["M9", 51.16, 109.49], ["M9", 51.16, 111.49], ["M9", 51.16, 113.49], ["M9", 51.16, 115.49], ["M9", 51.16, 117.49], ["M9", 51.16, 119.49], ["M9", 51.16, 121.49],
  ["M9", 45.16, 107.49], ["M9", 45.16, 109.49], ["M9", 45.16, 111.49], ["M9", 45.16, 113.49], ["M9", 45.16, 115.49], ["M9", 45.16, 117.49], ["M9", 45.16, 119.49], ["M9", 45.16, 121.49],
  ["M9", 39.16, 107.49], ["M9", 39.16, 109.49], ["M9", 39.16, 111.49], ["M9", 39.16, 113.49], ["M9", 39.16, 115.49], ["M9", 39.16, 117.49], ["M9", 39.16, 119.49], ["M9", 39.16, 121.49],
  ["M9", 51.16, 157.49], ["M9", 51.16, 159.49], ["M9", 51.16, 161.49], ["M9", 51.16, 163.49], ["M9", 51.16, 165.49], ["M9", 51.16, 167.49], ["M9", 51.16, 169.49], ["M9", 51.16, 171.49],
  ["M9", 45.16, 157.49], ["M9", 45.16, 159.49], ["M9", 45.16, 161.49], ["M9", 45.16, 163.49], ["M9", 45.16, 165.49], ["M9", 45.16, 167.49], ["M9", 45.16, 169.49], ["M9", 45.16, 171.49],
  ["M9", 39.16, 157.49], ["M9", 39.16, 159.49], ["M9", 39.16, 161.49], ["M9", 39.16, 163.49], ["M9", 39.16, 165.49], ["M9", 39.16, 167.49], ["M9", 39.16, 169.49], ["M9", 39.16, 171.49],
  ["M9", 51.16, 207.49], ["M9", 51.16, 209.49], ["M9", 51.16, 211.49], ["M9", 51.16, 213.49], ["M9", 51.16, 215.49], ["M9", 51.16, 217.49], ["M9", 51.16, 219.49], ["M9", 51.16, 221.49],
  ["M9", 45.16, 207.49], ["M9", 45.16, 209.49], ["M9", 45.16, 211.49], ["M9", 45.16, 213.49], ["M9", 45.16, 215.49], ["M9", 45.16, 217.49], ["M9", 45.16, 219.49], ["M9", 45.16, 221.49],
  ["M9", 39.16, 207.49], ["M9", 39.16, 209.49], ["M9", 39.16, 211.49], ["M9", 39.16, 213.49], ["M9", 39.16, 215.49], ["M9", 39.16, 217.49], ["M9", 39.16, 219.49], ["M9", 39.16, 221.49],
  ["M9", 51.16, 257.49], ["M9", 51.16, 259.49], ["M9", 51.16, 261.49], ["M9", 51.16, 263.49], ["M9", 51.16, 265.49], ["M9", 51.16, 267.49], ["M9", 51.16, 269.49], ["M9", 51.16, 271.49],
  ["M9", 45.16, 257.49], ["M9", 45.16, 259.49], ["M9", 45.16, 261.49], ["M9", 45.16, 263.49], ["M9", 45.16, 265.49], ["M9", 45.16, 267.49], ["M9", 45.16, 269.49], ["M9", 45.16, 271.49],
  ["M9", 39.16, 257.49], ["M9", 39.16, 259.49], ["M9", 39.16, 261.49], ["M9", 39.16, 263.49], ["M9", 39.16, 265.49], ["M9", 39.16, 267.49], ["M9", 39.16, 269.49], ["M9", 39.16, 271.49],
  ["M9", 51.16, 307.49], ["M9", 51.16, 309.49], ["M9", 51.16, 311.49], ["M9", 51.16, 313.49], ["M9", 51.16, 315.49], ["M9", 51.16, 317.49], ["M9", 51.16, 319.49], ["M9", 51.16, 321.49],
  ["M9", 45.16, 307.49], ["M9", 45.16, 309.49], ["M9", 45.16, 311.49], ["M9", 45.16, 313.49], ["M9", 45.16, 315.49], ["M9", 45.16, 317.49], ["M9", 45.16, 319.49], ["M9", 45.16, 321.49],
  ["M9", 39.16, 307.49], ["M9", 39.16, 309.49], ["M9", 39.16, 311.49], ["M9", 39.16, 313.49], ["M9", 39.16, 315.49], ["M9", 39.16, 317.49], ["M9", 39.16, 319.49], ["M9", 39.16, 321.49],
  ["M9", 51.16, 357.49], ["M9", 51.16, 359.49], ["M9", 51.16, 361.49], ["M9", 51.16, 363.49], ["M9", 51.16, 365.49], ["M9", 51.16, 367.49], ["M9", 51.16, 369.49], ["M9", 51.16, 371.49],
  ["M9", 45.16, 357.49], ["M9", 45.16, 359.49], ["M9", 45.16, 361.49], ["M9", 45.16, 363.49], ["M9", 45.16, 365.49], ["M9", 45.16, 367.49], ["M9", 45.16, 369.49], ["M9", 45.16, 371.49],
  ["M9", 39.16, 357.49], ["M9", 39.16, 359.49], ["M9", 39.16, 361.49], ["M9", 39.16, 363.49], ["M9", 39.16, 365.49], ["M9", 39.16, 367.49], ["M9", 39.16, 369.49], ["M9", 39.16, 371.49],
  ["M9", 51.16, 407.49], ["M9", 51.16, 409.49], ["M9", 51.16, 411.49], ["M9", 51.16, 413.49], ["M9", 51.16, 415.49], ["M9", 51.16, 417.49], ["M9", 51.16, 419.49], ["M9", 51.16, 421.49],
  ["M9", 45.16, 407.49], ["M9", 45.16, 409.49], ["M9", 45.16, 411.49], ["M9", 45.16, 413.49], ["M9", 45.16, 415.49], ["M9", 45.16, 417.49], ["M9", 45.16, 419.49], ["M9", 45.16, 421.49],
  ["M9", 39.16, 407.49], ["M9", 39.16, 409.49], ["M9", 39.16, 411.49], ["M9", 39.16, 413.49], ["M9", 39.16, 415.49], ["M9", 39.16, 417.49], ["M9", 39.16, 419.49], ["M9", 39.16, 421.49],
  ["M9", 51.16, 457.49], ["M9", 51.16, 459.49], ["M9", 51.16, 461.49], ["M9", 51.16, 463.49], ["M9", 51.16, 465.49], ["M9", 51.16, 467.49], ["M9", 51.16, 469.49], ["M9", 51.16, 471.49],
  ["M9", 45.16, 457.49], ["M9", 45.16, 459.49], ["M9", 45.16, 461.49], ["M9", 45.16, 463.49], ["M9", 45.16, 465.49], ["M9", 45.16, 467.49], ["M9", 45.16, 469.49], ["M9", 45.16, 471.49],
  ["M9", 39.16, 457.49], ["M9", 39.16, 459.49], ["M9", 39.16, 461.49], ["M9", 39.16, 463.49], ["M9", 39.16, 465.49], ["M9", 39.16, 467.49], ["M9", 39.16, 469.49], ["M9", 39.16, 471.49],
  ["M9", 99.16, 7.49], ["M9", 99.16, 9.49], ["M9", 99.16, 11.49], ["M9", 99.16, 13.49], ["M9", 99.16, 15.49], ["M9", 99.16, 17.49], ["M9", 99.16, 19.49], ["M9", 99.16, 21.49],
  ["M9", 93.16, 7.49], ["M9", 93.16, 9.49], ["M9", 93.16, 11.49], ["M9", 93.16, 13.49], ["M9", 93.16, 15.49], ["M9", 93.16, 17.49], ["M9", 93.16, 19.49], ["M9", 93.16, 21.49],
  ["M9", 99.16, 57.49], ["M9", 99.16, 59.49], ["M9", 99.16, 61.49], ["M9", 99.16, 63.49], ["M9", 99.16, 65.49], ["M9", 99.16, 67.49], ["M9", 99.16, 69.49], ["M9", 99.16, 71.49],
  ["M9", 93.16, 57.49], ["M9", 93.16, 59.49], ["M9", 93.16, 61.49], ["M9", 93.16, 63.49], ["M9", 93.16, 65.49], ["M9", 93.16, 67.49], ["M9", 93.16, 69.49], ["M9", 93.16, 71.49],
  ["M9", 99.16, 107.49], ["M9", 99.16, 109.49], ["M9", 99.16, 111.49], ["M9", 99.16, 113.49], ["M9", 99.16, 115.49], ["M9", 99.16, 117.49], ["M9", 99.16, 119.49], ["M9", 99.16, 121.49],
  ["M9", 93.16, 107.49], ["M9", 93.16, 109.49], ["M9", 93.16, 111.49], ["M9", 93.16, 113.49], ["M9", 93.16, 115.49], ["M9", 93.16, 117.49], ["M9", 93.16, 119.49], ["M9", 93.16, 121.49],
  ["M9", 99.16, 157.49], ["M9", 99.16, 159.49], ["M9", 99.16, 161.49], ["M9", 99.16, 163.49], ["M9", 99.16, 165.49], ["M9", 99.16, 167.49], ["M9", 99.16, 169.49], ["M9", 99.16, 171.49],
  ["M9", 93.16, 157.49], ["M9", 93.16, 159.49], ["M9", 93.16, 161.49], ["M9", 93.16, 163.49], ["M9", 93.16, 165.49], ["M9", 93.16, 167.49], ["M9", 93.16, 169.49], ["M9", 93.16, 171.49],
  ["M9", 99.16, 207.49], ["M9", 99.16, 209.49], ["M9", 99.16, 211.49], ["M9", 99.16, 213.49], ["M9", 99.16, 215.49], ["M9", 99.16, 217.49], ["M9", 99.16, 219.49], ["M9", 99.16, 221.49],
  ["M9", 93.16, 207.49], ["M9", 93.16, 209.49], ["M9", 93.16, 211.49], ["M9", 93.16, 213.49], ["M9", 93.16, 215.49], ["M9", 93.16, 217.49], ["M9", 93.16, 219.49], ["M9", 93.16, 221.49],
  ["M9", 99.16, 257.49], ["M9", 99.16, 259.49], ["M9", 99.16, 261.49], ["M9", 99.16, 263.49], ["M9", 99.16, 265.49], ["M9", 99.16, 267.49], ["M9", 99.16, 269.49], ["M9", 99.16, 271.49],
  ["M9", 93.16, 257.49], ["M9", 93.16, 259.49], ["M9", 93.16, 261.49], ["M9", 93.16, 263.49], ["M9", 93.16, 265.49], ["M9", 93.16, 267.49], ["M9", 93.16, 269.49], ["M9", 93.16, 271.49],
  ["M9", 99.16, 307.49], ["M9", 99.16, 309.49], ["M9", 99.16, 311.49], ["M9", 99.16, 313.49], ["M9", 99.16, 315.49], ["M9", 99.16, 317.49], ["M9", 99.16, 319.49], ["M9", 99.16, 321.49],
  ["M9", 93.16, 307.49], ["M9", 93.16, 309.49], ["M9", 93.16, 311.49], ["M9", 93.16, 313.49], ["M9", 93.16, 315.49], ["M9", 93.16, 317.49], ["M9", 93.16, 319.49], ["M9", 93.16, 321.49],
  ["M9", 99.16, 357.49], ["M9", 99.16, 359.49], ["M9", 99.16, 361.49], ["M9", 99.16, 363.49], ["M9", 99.16, 365.49], ["M9", 99.16, 367.49], ["M9", 99.16, 369.49], ["M9", 99.16, 371.49],
  ["M9", 93.16, 357.49], ["M9", 93.16, 359.49], ["M9", 93.16, 361.49], ["M9", 93.16, 363.49], ["M9", 93.16, 365.49], ["M9", 93.16, 367.49], ["M9", 93.16, 369.49], ["M9", 93.16, 371.49],
  ["M9", 99.16, 407.49], ["M9", 99.16, 409.49], ["M9", 99.16, 411.49], ["M9", 99.16, 413.49], ["M9", 99.16, 415.49], ["M9", 99.16, 417.49], ["M9", 99.16, 419.49], ["M9", 99.16, 421.49],
  ["M9", 93.16, 407.49], ["M9", 93.16, 409.49], ["M9", 93.16, 411.49], ["M9", 93.16, 413.49], ["M9", 93.16, 415.49], ["M9", 93.16, 417.49], ["M9", 93.16, 419.49], ["M9", 93.16, 421.49],
  ["M9", 99.16, 457.49], ["M9", 99.16, 459.49], ["M9", 99.16, 461.49], ["M9", 99.16, 463.49], ["M9", 99.16, 465.49], ["M9", 99.16, 467.49], ["M9", 99.16, 469.49], ["M9", 99.16, 471.49],
  ["M9", 93.16, 457.49], ["M9", 93.16, 459.49], ["M9", 93.16, 461.49], ["M9", 93.16, 463.49], ["M9", 93.16, 465.49], ["M9", 93.16, 467.49], ["M9", 93.16, 469.49], ["M9", 93.16, 471.49],
  ["M9", 147.16, 7.49], ["M9", 147.16, 9.49], ["M9", 147.16, 11.49], ["M9", 147.16, 13.49], ["M9", 147.16, 15.49], ["M9", 147.16, 17.49], ["M9", 147.16, 19.49], ["M9", 147.16, 21.49],
  ["M9", 141.16, 7.49], ["M9", 141.16, 9.49], ["M9", 141.16, 11.49], ["M9", 141.16, 13.49], ["M9", 141.16, 15.49], ["M9", 141.16, 17.49], ["M9", 141.16, 19.49], ["M9", 141.16, 21.49],
  ["M9", 147.16, 57.49], ["M9", 147.16, 59.49], ["M9", 147.16, 61.49], ["M9", 147.16, 63.49], ["M9", 147.16, 65.49], ["M9", 147.16, 67.49], ["M9", 147.16, 69.49], ["M9", 147.16, 71.49],
  ["M9", 141.16, 57.49], ["M9", 141.16, 59.49], ["M9", 141.16, 61.49], ["M9", 141.16, 63.49], ["M9", 141.16, 65.49], ["M9", 141.16, 67.49], ["M9", 141.16, 69.49], ["M9", 141.16, 71.49],
  ["M9", 147.16, 107.49], ["M9", 147.16, 109.49], ["M9", 147.16, 111.49], ["M9", 147.16, 113.49], ["M9", 147.16, 115.49], ["M9", 147.16, 117.49], ["M9", 147.16, 119.49], ["M9", 147.16, 121.49],
  ["M9", 141.16, 107.49], ["M9", 141.16, 109.49], ["M9", 141.16, 111.49], ["M9", 141.16, 113.49], ["M9", 141.16, 115.49], ["M9", 141.16, 117.49], ["M9", 141.16, 119.49], ["M9", 141.16, 121.49],
  ["M9", 147.16, 157.49], ["M9", 147.16, 159.49], ["M9", 147.16, 161.49], ["M9", 147.16, 163.49], ["M9", 147.16, 165.49], ["M9", 147.16, 167.49], ["M9", 147.16, 169.49], ["M9", 147.16, 171.49],
  ["M9", 141.16, 157.49], ["M9", 141.16, 159.49], ["M9", 141.16, 161.49], ["M9", 141.16, 163.49], ["M9", 141.16, 165.49], ["M9", 141.16, 167.49], ["M9", 141.16, 169.49], ["M9", 141.16, 171.49],
  ["M9", 147.16, 207.49], ["M9", 147.16, 209.49], ["M9", 147.16, 211.49], ["M9", 147.16, 213.49], ["M9", 147.16, 215.49], ["M9", 147.16, 217.49], ["M9", 147.16, 219.49], ["M9", 147.16, 221.49],
  ["M9", 141.16, 207.49], ["M9", 141.16, 209.49], ["M9", 141.16, 211.49], ["M9", 141.16, 213.49], ["M9", 141.16, 215.49], ["M9", 141.16, 217.49], ["M9", 141.16, 219.49], ["M9", 141.16, 221.49],
  ["M9", 147.16, 257.49], ["M9", 147.16, 259.49], ["M9", 147.16, 261.49], ["M9", 147.16, 263.49], ["M9", 147.16, 265.49], ["M9", 147.16, 267.49], ["M9", 147.16, 269.49], ["M9", 147.16, 271.49],
  ["M9", 141.16, 257.49], ["M9", 141.16, 259.49], ["M9", 141.16, 261.49], ["M9", 141.16, 263.49], ["M9", 141.16, 265.49], ["M9", 141.16, 267.49], ["M9", 141.16, 269.49], ["M9", 141.16, 271.49],
  ["M9", 147.16, 307.49], ["M9", 147.16, 309.49], ["M9", 147.16, 311.49], ["M9", 147.16, 313.49], ["M9", 147.16, 315.49], ["M9", 147.16, 317.49], ["M9", 147.16, 319.49], ["M9", 147.16, 321.49],
  ["M9", 141.16, 307.49], ["M9", 141.16, 309.49], ["M9", 141.16, 311.49], ["M9", 141.16, 313.49], ["M9", 141.16, 315.49], ["M9", 141.16, 317.49], ["M9", 141.16, 319.49], ["M9", 141.16, 321.49],
  ["M9", 147.16, 357.49], ["M9", 147.16, 359.49], ["M9", 147.16, 361.49], ["M9", 147.16, 363.49], ["M9", 147.16, 365.49], ["M9", 147.16, 367.49], ["M9", 147.16, 369.49], ["M9", 147.16, 371.49],
  ["M9", 141.16, 357.49], ["M9", 141.16, 359.49], ["M9", 141.16, 361.49], ["M9", 141.16, 363.49], ["M9", 141.16, 365.49], ["M9", 141.16, 367.49], ["M9", 141.16, 369.49], ["M9", 141.16, 371.49],
  ["M9", 147.16, 407.49], ["M9", 147.16, 409.49], ["M9", 147.16, 411.49], ["M9", 147.16, 413.49], ["M9", 147.16, 415.49], ["M9", 147.16, 417.49], ["M9", 147.16, 419.49], ["M9", 147.16, 421.49],
  ["M9", 141.16, 407.49], ["M9", 141.16, 409.49], ["M9", 141.16, 411.49], ["M9", 141.16, 413.49], ["M9", 141.16, 415.49], ["M9", 141.16, 417.49], ["M9", 141.16, 419.49], ["M9", 141.16, 421.49],
  ["M9", 147.16, 457.49], ["M9", 147.16, 459.49], ["M9", 147.16, 461.49], ["M9", 147.16, 463.49], ["M9", 147.16, 465.49], ["M9", 147.16, 467.49], ["M9", 147.16, 469.49], ["M9", 147.16, 471.49],
  ["M9", 141.16, 457.49], ["M9", 141.16, 459.49], ["M9", 141.16, 461.49], ["M9", 141.16, 463.49], ["M9", 141.16, 465.49], ["M9", 141.16, 467.49], ["M9", 141.16, 469.49], ["M9", 141.16, 471.49],
  ["M9", 201.16, 7.49], ["M9", 201.16, 9.49], ["M9", 201.16, 11.49], ["M9", 201.16, 13.49], ["M9", 201.16, 15.49], ["M9", 201.16, 17.49], ["M9", 201.16, 19.49], ["M9", 201.16, 21.49],
  ["M9", 195.16, 7.49], ["M9", 195.16, 9.49], ["M9", 195.16, 11.49], ["M9", 195.16, 13.49], ["M9", 195.16, 15.49], ["M9", 195.16, 17.49], ["M9", 195.16, 19.49], ["M9", 195.16, 21.49],
  ["M9", 189.16, 7.49], ["M9", 189.16, 9.49], ["M9", 189.16, 11.49], ["M9", 189.16, 13.49], ["M9", 189.16, 15.49], ["M9", 189.16, 17.49], ["M9", 189.16, 19.49], ["M9", 189.16, 21.49],
  ["M9", 201.16, 57.49], ["M9", 201.16, 59.49], ["M9", 201.16, 61.49], ["M9", 201.16, 63.49], ["M9", 201.16, 65.49], ["M9", 201.16, 67.49], ["M9", 201.16, 69.49], ["M9", 201.16, 71.49],
  ["M9", 195.16, 57.49], ["M9", 195.16, 59.49], ["M9", 195.16, 61.49], ["M9", 195.16, 63.49], ["M9", 195.16, 65.49], ["M9", 195.16, 67.49], ["M9", 195.16, 69.49], ["M9", 195.16, 71.49],
  ["M9", 189.16, 57.49], ["M9", 189.16, 59.49], ["M9", 189.16, 61.49], ["M9", 189.16, 63.49], ["M9", 189.16, 65.49], ["M9", 189.16, 67.49], ["M9", 189.16, 69.49], ["M9", 189.16, 71.49],
  ["M9", 201.16, 107.49], ["M9", 201.16, 109.49], ["M9", 201.16, 111.49], ["M9", 201.16, 113.49], ["M9", 201.16, 115.49], ["M9", 201.16, 117.49], ["M9", 201.16, 119.49], ["M9", 201.16, 121.49],
  ["M9", 195.16, 107.49], ["M9", 195.16, 109.49], ["M9", 195.16, 111.49], ["M9", 195.16, 113.49], ["M9", 195.16, 115.49], ["M9", 195.16, 117.49], ["M9", 195.16, 119.49], ["M9", 195.16, 121.49],
  ["M9", 189.16, 107.49], ["M9", 189.16, 109.49], ["M9", 189.16, 111.49], ["M9", 189.16, 113.49], ["M9", 189.16, 115.49], ["M9", 189.16, 117.49], ["M9", 189.16, 119.49], ["M9", 189.16, 121.49],
  ["M9", 201.16, 157.49], ["M9", 201.16, 159.49], ["M9", 201.16, 161.49], ["M9", 201.16, 163.49], ["M9", 201.16, 165.49], ["M9", 201.16, 167.49], ["M9", 201.16, 169.49], ["M9", 201.16, 171.49],
  ["M9", 195.16, 157.49], ["M9", 195.16, 159.49], ["M9", 195.16, 161.49], ["M9", 195.16, 163.49], ["M9", 195.16, 165.49], ["M9", 195.16, 167.49], ["M9", 195.16, 169.49], ["M9", 195.16, 171.49],
  ["M9", 189.16, 157.49], ["M9", 189.16, 159.49], ["M9", 189.16, 161.49], ["M9", 189.16, 163.49], ["M9", 189.16, 165.49], ["M9", 189.16, 167.49], ["M9", 189.16, 169.49], ["M9", 189.16, 171.49],
  ["M9", 201.16, 207.49], ["M9", 201.16, 209.49], ["M9", 201.16, 211.49], ["M9", 201.16, 213.49], ["M9", 201.16, 215.49], ["M9", 201.16, 217.49], ["M9", 201.16, 219.49], ["M9", 201.16, 221.49],
  ["M9", 195.16, 207.49], ["M9", 195.16, 209.49], ["M9", 195.16, 211.49], ["M9", 195.16, 213.49], ["M9", 195.16, 215.49], ["M9", 195.16, 217.49], ["M9", 195.16, 219.49], ["M9", 195.16, 221.49],
  ["M9", 189.16, 207.49], ["M9", 189.16, 209.49], ["M9", 189.16, 211.49], ["M9", 189.16, 213.49], ["M9", 189.16, 215.49], ["M9", 189.16, 217.49], ["M9", 189.16, 219.49], ["M9", 189.16, 221.49],
  ["M9", 201.16, 257.49], ["M9", 201.16, 259.49], ["M9", 201.16, 261.49], ["M9", 201.16, 263.49], ["M9", 201.16, 265.49], ["M9", 201.16, 267.49], ["M9", 201.16, 269.49], ["M9", 201.16, 271.49],
  ["M9", 195.16, 257.49], ["M9", 195.16, 259.49], ["M9", 195.16, 261.49], ["M9", 195.16, 263.49], ["M9", 195.16, 265.49], ["M9", 195.16, 267.49], ["M9", 195.16, 269.49], ["M9", 195.16, 271.49],
  ["M9", 189.16, 257.49], ["M9", 189.16, 259.49], ["M9", 189.16, 261.49], ["M9", 189.16, 263.49], ["M9", 189.16, 265.49], ["M9", 189.16, 267.49], ["M9", 189.16, 269.49], ["M9", 189.16, 271.49],
  ["M9", 201.16, 307.49], ["M9", 201.16, 309.49], ["M9", 201.16, 311.49], ["M9", 201.16, 313.49], ["M9", 201.16, 315.49], ["M9", 201.16, 317.49], ["M9", 201.16, 319.49], ["M9", 201.16, 321.49],
  ["M9", 195.16, 307.49], ["M9", 195.16, 309.49], ["M9", 195.16, 311.49], ["M9", 195.16, 313.49], ["M9", 195.16, 315.49], ["M9", 195.16, 317.49], ["M9", 195.16, 319.49], ["M9", 195.16, 321.49],
  ["M9", 189.16, 307.49], ["M9", 189.16, 309.49], ["M9", 189.16, 311.49], ["M9", 189.16, 313.49], ["M9", 189.16, 315.49], ["M9", 189.16, 317.49], ["M9", 189.16, 319.49], ["M9", 189.16, 321.49],
  ["M9", 201.16, 357.49], ["M9", 201.16, 359.49], ["M9", 201.16, 361.49], ["M9", 201.16, 363.49], ["M9", 201.16, 365.49], ["M9", 201.16, 367.49], ["M9", 201.16, 369.49], ["M9", 201.16, 371.49],
  ["M9", 195.16, 357.49], ["M9", 195.16, 359.49], ["M9", 195.16, 361.49], ["M9", 195.16, 363.49], ["M9", 195.16, 365.49], ["M9", 195.16, 367.49], ["M9", 195.16, 369.49], ["M9", 195.16, 371.49],
  ["M9", 189.16, 357.49], ["M9", 189.16, 359.49], ["M9", 189.16, 361.49], ["M9", 189.16, 363.49], ["M9", 189.16, 365.49], ["M9", 189.16, 367.49], ["M9", 189.16, 369.49], ["M9", 189.16, 371.49],
  ["M9", 201.16, 407.49], ["M9", 201.16, 409.49], ["M9", 201.16, 411.49], ["M9", 201.16, 413.49], ["M9", 201.16, 415.49], ["M9", 201.16, 417.49], ["M9", 201.16, 419.49], ["M9", 201.16, 421.49],
  ["M9", 195.16, 407.49], ["M9", 195.16, 409.49], ["M9", 195.16, 411.49], ["M9", 195.16, 413.49], ["M9", 195.16, 415.49], ["M9", 195.16, 417.49], ["M9", 195.16, 419.49], ["M9", 195.16, 421.49],
  ["M9", 189.16, 407.49], ["M9", 189.16, 409.49], ["M9", 189.16, 411.49], ["M9", 189.16, 413.49], ["M9", 189.16, 415.49], ["M9", 189.16, 417.49], ["M9", 189.16, 419.49], ["M9", 189.16, 421.49],
  ["M9", 201.16, 457.49], ["M9", 201.16, 459.49], ["M9", 201.16, 461.49], ["M9", 201.16, 463.49], ["M9", 201.16, 465.49], ["M9", 201.16, 467.49], ["M9", 201.16, 469.49], ["M9", 201.16, 471.49],
  ["M9", 195.16, 457.49], ["M9", 195.16, 459.49], ["M9", 195.16, 461.49], ["M9", 195.16, 463.49], ["M9", 195.16, 465.49], ["M9", 195.16, 467.49], ["M9", 195.16, 469.49], ["M9", 195.16, 471.49],
  ["M9", 189.16, 457.49], ["M9", 189.16, 459.49], ["M9", 189.16, 461.49], ["M9", 189.16, 463.49], ["M9", 189.16, 465.49], ["M9", 189.16, 467.49], ["M9", 189.16, 469.49], ["M9", 189.16, 471.49],
]
