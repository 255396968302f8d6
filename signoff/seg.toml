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

# Supply, fed from the parent's bumps: each rail on a 50 um pitch, each bump a 16 um pad over an M9 strap
[power]
sources.VDD = [
  ["M9", 19.66, 17.0], ["M9", 19.66, 25.0], ["M9", 19.66, 33.0],
  ["M9", 19.66, 67.0], ["M9", 19.66, 75.0], ["M9", 19.66, 83.0],
  ["M9", 19.66, 117.0], ["M9", 19.66, 125.0], ["M9", 19.66, 133.0],
  ["M9", 19.66, 167.0], ["M9", 19.66, 175.0], ["M9", 19.66, 183.0],
  ["M9", 19.66, 217.0], ["M9", 19.66, 225.0], ["M9", 19.66, 233.0],
  ["M9", 19.66, 267.0], ["M9", 19.66, 275.0], ["M9", 19.66, 283.0],
  ["M9", 19.66, 317.0], ["M9", 19.66, 325.0], ["M9", 19.66, 333.0],
  ["M9", 19.66, 367.0], ["M9", 19.66, 375.0], ["M9", 19.66, 383.0],
  ["M9", 19.66, 417.0], ["M9", 19.66, 425.0], ["M9", 19.66, 433.0],
  ["M9", 69.66, 17.0], ["M9", 69.66, 25.0], ["M9", 69.66, 33.0],
  ["M9", 69.66, 67.0], ["M9", 69.66, 75.0], ["M9", 69.66, 83.0],
  ["M9", 69.66, 117.0], ["M9", 69.66, 125.0], ["M9", 69.66, 133.0],
  ["M9", 69.66, 167.0], ["M9", 69.66, 175.0], ["M9", 69.66, 183.0],
  ["M9", 69.66, 217.0], ["M9", 69.66, 225.0], ["M9", 69.66, 233.0],
  ["M9", 69.66, 267.0], ["M9", 69.66, 275.0], ["M9", 69.66, 283.0],
  ["M9", 69.66, 317.0], ["M9", 69.66, 325.0], ["M9", 69.66, 333.0],
  ["M9", 69.66, 367.0], ["M9", 69.66, 375.0], ["M9", 69.66, 383.0],
  ["M9", 69.66, 417.0], ["M9", 69.66, 425.0], ["M9", 69.66, 433.0],
  ["M9", 119.66, 17.0], ["M9", 119.66, 25.0], ["M9", 119.66, 33.0],
  ["M9", 119.66, 67.0], ["M9", 119.66, 75.0], ["M9", 119.66, 83.0],
  ["M9", 119.66, 117.0], ["M9", 119.66, 125.0], ["M9", 119.66, 133.0],
  ["M9", 119.66, 167.0], ["M9", 119.66, 175.0], ["M9", 119.66, 183.0],
  ["M9", 119.66, 217.0], ["M9", 119.66, 225.0], ["M9", 119.66, 233.0],
  ["M9", 119.66, 267.0], ["M9", 119.66, 275.0], ["M9", 119.66, 283.0],
  ["M9", 119.66, 317.0], ["M9", 119.66, 325.0], ["M9", 119.66, 333.0],
  ["M9", 119.66, 367.0], ["M9", 119.66, 375.0], ["M9", 119.66, 383.0],
  ["M9", 119.66, 417.0], ["M9", 119.66, 425.0], ["M9", 119.66, 433.0],
  ["M9", 169.66, 17.0], ["M9", 169.66, 25.0], ["M9", 169.66, 33.0],
  ["M9", 169.66, 67.0], ["M9", 169.66, 75.0], ["M9", 169.66, 83.0],
  ["M9", 169.66, 117.0], ["M9", 169.66, 125.0], ["M9", 169.66, 133.0],
  ["M9", 169.66, 167.0], ["M9", 169.66, 175.0], ["M9", 169.66, 183.0],
  ["M9", 169.66, 217.0], ["M9", 169.66, 225.0], ["M9", 169.66, 233.0],
  ["M9", 169.66, 267.0], ["M9", 169.66, 275.0], ["M9", 169.66, 283.0],
  ["M9", 169.66, 317.0], ["M9", 169.66, 325.0], ["M9", 169.66, 333.0],
  ["M9", 169.66, 367.0], ["M9", 169.66, 375.0], ["M9", 169.66, 383.0],
  ["M9", 169.66, 417.0], ["M9", 169.66, 425.0], ["M9", 169.66, 433.0],
  ["M9", 219.66, 17.0], ["M9", 219.66, 25.0], ["M9", 219.66, 33.0],
  ["M9", 219.66, 67.0], ["M9", 219.66, 75.0], ["M9", 219.66, 83.0],
  ["M9", 219.66, 117.0], ["M9", 219.66, 125.0], ["M9", 219.66, 133.0],
  ["M9", 219.66, 167.0], ["M9", 219.66, 175.0], ["M9", 219.66, 183.0],
  ["M9", 219.66, 217.0], ["M9", 219.66, 225.0], ["M9", 219.66, 233.0],
  ["M9", 219.66, 267.0], ["M9", 219.66, 275.0], ["M9", 219.66, 283.0],
  ["M9", 219.66, 317.0], ["M9", 219.66, 325.0], ["M9", 219.66, 333.0],
  ["M9", 219.66, 367.0], ["M9", 219.66, 375.0], ["M9", 219.66, 383.0],
  ["M9", 219.66, 417.0], ["M9", 219.66, 425.0], ["M9", 219.66, 433.0],
]
sources.VSS = [
  ["M9", 7.16, 42.0], ["M9", 7.16, 50.0], ["M9", 7.16, 58.0],
  ["M9", 7.16, 92.0], ["M9", 7.16, 100.0], ["M9", 7.16, 108.0],
  ["M9", 7.16, 142.0], ["M9", 7.16, 150.0], ["M9", 7.16, 158.0],
  ["M9", 7.16, 192.0], ["M9", 7.16, 200.0], ["M9", 7.16, 208.0],
  ["M9", 7.16, 242.0], ["M9", 7.16, 250.0], ["M9", 7.16, 258.0],
  ["M9", 7.16, 292.0], ["M9", 7.16, 300.0], ["M9", 7.16, 308.0],
  ["M9", 7.16, 342.0], ["M9", 7.16, 350.0], ["M9", 7.16, 358.0],
  ["M9", 7.16, 392.0], ["M9", 7.16, 400.0], ["M9", 7.16, 408.0],
  ["M9", 57.16, 42.0], ["M9", 57.16, 50.0], ["M9", 57.16, 58.0],
  ["M9", 57.16, 92.0], ["M9", 57.16, 100.0], ["M9", 57.16, 108.0],
  ["M9", 57.16, 142.0], ["M9", 57.16, 150.0], ["M9", 57.16, 158.0],
  ["M9", 57.16, 192.0], ["M9", 57.16, 200.0], ["M9", 57.16, 208.0],
  ["M9", 57.16, 242.0], ["M9", 57.16, 250.0], ["M9", 57.16, 258.0],
  ["M9", 57.16, 292.0], ["M9", 57.16, 300.0], ["M9", 57.16, 308.0],
  ["M9", 57.16, 342.0], ["M9", 57.16, 350.0], ["M9", 57.16, 358.0],
  ["M9", 57.16, 392.0], ["M9", 57.16, 400.0], ["M9", 57.16, 408.0],
  ["M9", 107.16, 42.0], ["M9", 107.16, 50.0], ["M9", 107.16, 58.0],
  ["M9", 107.16, 92.0], ["M9", 107.16, 100.0], ["M9", 107.16, 108.0],
  ["M9", 107.16, 142.0], ["M9", 107.16, 150.0], ["M9", 107.16, 158.0],
  ["M9", 107.16, 192.0], ["M9", 107.16, 200.0], ["M9", 107.16, 208.0],
  ["M9", 107.16, 242.0], ["M9", 107.16, 250.0], ["M9", 107.16, 258.0],
  ["M9", 107.16, 292.0], ["M9", 107.16, 300.0], ["M9", 107.16, 308.0],
  ["M9", 107.16, 342.0], ["M9", 107.16, 350.0], ["M9", 107.16, 358.0],
  ["M9", 107.16, 392.0], ["M9", 107.16, 400.0], ["M9", 107.16, 408.0],
  ["M9", 157.16, 42.0], ["M9", 157.16, 50.0], ["M9", 157.16, 58.0],
  ["M9", 157.16, 92.0], ["M9", 157.16, 100.0], ["M9", 157.16, 108.0],
  ["M9", 157.16, 142.0], ["M9", 157.16, 150.0], ["M9", 157.16, 158.0],
  ["M9", 157.16, 192.0], ["M9", 157.16, 200.0], ["M9", 157.16, 208.0],
  ["M9", 157.16, 242.0], ["M9", 157.16, 250.0], ["M9", 157.16, 258.0],
  ["M9", 157.16, 292.0], ["M9", 157.16, 300.0], ["M9", 157.16, 308.0],
  ["M9", 157.16, 342.0], ["M9", 157.16, 350.0], ["M9", 157.16, 358.0],
  ["M9", 157.16, 392.0], ["M9", 157.16, 400.0], ["M9", 157.16, 408.0],
  ["M9", 207.16, 42.0], ["M9", 207.16, 50.0], ["M9", 207.16, 58.0],
  ["M9", 207.16, 92.0], ["M9", 207.16, 100.0], ["M9", 207.16, 108.0],
  ["M9", 207.16, 142.0], ["M9", 207.16, 150.0], ["M9", 207.16, 158.0],
  ["M9", 207.16, 192.0], ["M9", 207.16, 200.0], ["M9", 207.16, 208.0],
  ["M9", 207.16, 242.0], ["M9", 207.16, 250.0], ["M9", 207.16, 258.0],
  ["M9", 207.16, 292.0], ["M9", 207.16, 300.0], ["M9", 207.16, 308.0],
  ["M9", 207.16, 342.0], ["M9", 207.16, 350.0], ["M9", 207.16, 358.0],
  ["M9", 207.16, 392.0], ["M9", 207.16, 400.0], ["M9", 207.16, 408.0],
]
