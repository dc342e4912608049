# ------------------------------------------------------------------
# pow_slice.toml  Slice partition sign-off configuration
# ------------------------------------------------------------------
include = "signoff/pow_slice.limits.toml"
design  = "designs/pow_slice.json"

[files]
synth = "build/pow_slice/synth/pow_slice.v"
def   = "build/pow_slice/final/pow_slice.def"
gds   = "build/pow_slice/final/pow_slice.gds"

# SRAMs
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pow_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pow_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port budgets, from the top's floorplan (Wainfleet-POW Specification, section 6.3)
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Netlist structure
[[allow]]
what   = "unread_input"
names  = ["csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]",
          "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]",
          "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]",
          "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]",
          "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]",
          "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]",
          "csr_wdata[31]"]
reason = "the register bus carries 32-bit words, and the slice's writable registers use only bits 6:0 of a write"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# Power
[power]
mode     = "func"
workload = "test=workload"

# Feed points, written by scripts/ir_sources.py
# Each is a crossing of a top M7 strap with a slice M6 strap of its net,
# in slice coordinates: the top floorplan's M7 straps (0.544 um wide, 10.80 um
# pitch, offset 1.000 um from its core) over a slice placed at x = 41.472 um.
sources.VDD = [
  ["M6", 9.208, 3.680],
  ["M6", 20.008, 3.680],
  ["M6", 30.808, 3.680],
  ["M6", 41.608, 3.680],
  ["M6", 52.408, 3.680],
  ["M6", 63.208, 3.680],
  ["M6", 74.008, 3.680],
  ["M6", 84.808, 3.680],
  ["M6", 95.608, 3.680],
  ["M6", 106.408, 3.680],
  ["M6", 117.208, 3.680],
  ["M6", 128.008, 3.680],
  ["M6", 138.808, 3.680],
  ["M6", 149.608, 3.680],
  ["M6", 160.408, 3.680],
  ["M6", 171.208, 3.680],
  ["M6", 182.008, 3.680],
  ["M6", 192.808, 3.680],
  ["M6", 203.608, 3.680],
  ["M6", 214.408, 3.680],
  ["M6", 9.208, 11.780],
  ["M6", 20.008, 11.780],
  ["M6", 30.808, 11.780],
  ["M6", 41.608, 11.780],
  ["M6", 52.408, 11.780],
  ["M6", 63.208, 11.780],
  ["M6", 74.008, 11.780],
  ["M6", 84.808, 11.780],
  ["M6", 95.608, 11.780],
  ["M6", 106.408, 11.780],
  ["M6", 117.208, 11.780],
  ["M6", 128.008, 11.780],
  ["M6", 138.808, 11.780],
  ["M6", 149.608, 11.780],
  ["M6", 160.408, 11.780],
  ["M6", 171.208, 11.780],
  ["M6", 182.008, 11.780],
  ["M6", 192.808, 11.780],
  ["M6", 203.608, 11.780],
  ["M6", 214.408, 11.780],
  ["M6", 9.208, 19.880],
  ["M6", 20.008, 19.880],
  ["M6", 30.808, 19.880],
  ["M6", 41.608, 19.880],
  ["M6", 52.408, 19.880],
  ["M6", 63.208, 19.880],
  ["M6", 74.008, 19.880],
  ["M6", 84.808, 19.880],
  ["M6", 95.608, 19.880],
  ["M6", 106.408, 19.880],
  ["M6", 117.208, 19.880],
  ["M6", 128.008, 19.880],
  ["M6", 138.808, 19.880],
  ["M6", 149.608, 19.880],
  ["M6", 160.408, 19.880],
  ["M6", 171.208, 19.880],
  ["M6", 182.008, 19.880],
  ["M6", 192.808, 19.880],
  ["M6", 203.608, 19.880],
  ["M6", 214.408, 19.880],
  ["M6", 9.208, 27.980],
  ["M6", 20.008, 27.980],
  ["M6", 30.808, 27.980],
  ["M6", 41.608, 27.980],
  ["M6", 52.408, 27.980],
  ["M6", 63.208, 27.980],
  ["M6", 74.008, 27.980],
  ["M6", 84.808, 27.980],
  ["M6", 95.608, 27.980],
  ["M6", 106.408, 27.980],
  ["M6", 117.208, 27.980],
  ["M6", 128.008, 27.980],
  ["M6", 138.808, 27.980],
  ["M6", 149.608, 27.980],
  ["M6", 160.408, 27.980],
  ["M6", 171.208, 27.980],
  ["M6", 182.008, 27.980],
  ["M6", 192.808, 27.980],
  ["M6", 203.608, 27.980],
  ["M6", 214.408, 27.980],
  ["M6", 9.208, 36.080],
  ["M6", 20.008, 36.080],
  ["M6", 30.808, 36.080],
  ["M6", 41.608, 36.080],
  ["M6", 52.408, 36.080],
  ["M6", 63.208, 36.080],
  ["M6", 74.008, 36.080],
  ["M6", 84.808, 36.080],
  ["M6", 95.608, 36.080],
  ["M6", 106.408, 36.080],
  ["M6", 117.208, 36.080],
  ["M6", 128.008, 36.080],
  ["M6", 138.808, 36.080],
  ["M6", 149.608, 36.080],
  ["M6", 160.408, 36.080],
  ["M6", 171.208, 36.080],
  ["M6", 182.008, 36.080],
  ["M6", 192.808, 36.080],
  ["M6", 203.608, 36.080],
  ["M6", 214.408, 36.080],
  ["M6", 9.208, 44.180],
  ["M6", 20.008, 44.180],
  ["M6", 30.808, 44.180],
  ["M6", 41.608, 44.180],
  ["M6", 52.408, 44.180],
  ["M6", 63.208, 44.180],
  ["M6", 74.008, 44.180],
  ["M6", 84.808, 44.180],
  ["M6", 95.608, 44.180],
  ["M6", 106.408, 44.180],
  ["M6", 117.208, 44.180],
  ["M6", 128.008, 44.180],
  ["M6", 138.808, 44.180],
  ["M6", 149.608, 44.180],
  ["M6", 160.408, 44.180],
  ["M6", 171.208, 44.180],
  ["M6", 182.008, 44.180],
  ["M6", 192.808, 44.180],
  ["M6", 203.608, 44.180],
  ["M6", 214.408, 44.180],
  ["M6", 9.208, 52.280],
  ["M6", 20.008, 52.280],
  ["M6", 30.808, 52.280],
  ["M6", 41.608, 52.280],
  ["M6", 52.408, 52.280],
  ["M6", 63.208, 52.280],
  ["M6", 74.008, 52.280],
  ["M6", 84.808, 52.280],
  ["M6", 95.608, 52.280],
  ["M6", 106.408, 52.280],
  ["M6", 117.208, 52.280],
  ["M6", 128.008, 52.280],
  ["M6", 138.808, 52.280],
  ["M6", 149.608, 52.280],
  ["M6", 160.408, 52.280],
  ["M6", 171.208, 52.280],
  ["M6", 182.008, 52.280],
  ["M6", 192.808, 52.280],
  ["M6", 203.608, 52.280],
  ["M6", 214.408, 52.280],
  ["M6", 9.208, 60.380],
  ["M6", 20.008, 60.380],
  ["M6", 30.808, 60.380],
  ["M6", 41.608, 60.380],
  ["M6", 52.408, 60.380],
  ["M6", 63.208, 60.380],
  ["M6", 74.008, 60.380],
  ["M6", 84.808, 60.380],
  ["M6", 95.608, 60.380],
  ["M6", 106.408, 60.380],
  ["M6", 117.208, 60.380],
  ["M6", 128.008, 60.380],
  ["M6", 138.808, 60.380],
  ["M6", 149.608, 60.380],
  ["M6", 160.408, 60.380],
  ["M6", 171.208, 60.380],
  ["M6", 182.008, 60.380],
  ["M6", 192.808, 60.380],
  ["M6", 203.608, 60.380],
  ["M6", 214.408, 60.380],
  ["M6", 9.208, 68.480],
  ["M6", 20.008, 68.480],
  ["M6", 30.808, 68.480],
  ["M6", 41.608, 68.480],
  ["M6", 52.408, 68.480],
  ["M6", 63.208, 68.480],
  ["M6", 74.008, 68.480],
  ["M6", 84.808, 68.480],
  ["M6", 95.608, 68.480],
  ["M6", 106.408, 68.480],
  ["M6", 117.208, 68.480],
  ["M6", 128.008, 68.480],
  ["M6", 138.808, 68.480],
  ["M6", 149.608, 68.480],
  ["M6", 160.408, 68.480],
  ["M6", 171.208, 68.480],
  ["M6", 182.008, 68.480],
  ["M6", 192.808, 68.480],
  ["M6", 203.608, 68.480],
  ["M6", 214.408, 68.480],
  ["M6", 9.208, 76.580],
  ["M6", 20.008, 76.580],
  ["M6", 30.808, 76.580],
  ["M6", 41.608, 76.580],
  ["M6", 52.408, 76.580],
  ["M6", 63.208, 76.580],
  ["M6", 74.008, 76.580],
  ["M6", 84.808, 76.580],
  ["M6", 95.608, 76.580],
  ["M6", 106.408, 76.580],
  ["M6", 117.208, 76.580],
  ["M6", 128.008, 76.580],
  ["M6", 138.808, 76.580],
  ["M6", 149.608, 76.580],
  ["M6", 160.408, 76.580],
  ["M6", 171.208, 76.580],
  ["M6", 182.008, 76.580],
  ["M6", 192.808, 76.580],
  ["M6", 203.608, 76.580],
  ["M6", 214.408, 76.580],
  ["M6", 9.208, 84.680],
  ["M6", 20.008, 84.680],
  ["M6", 30.808, 84.680],
  ["M6", 41.608, 84.680],
  ["M6", 52.408, 84.680],
  ["M6", 63.208, 84.680],
  ["M6", 74.008, 84.680],
  ["M6", 84.808, 84.680],
  ["M6", 95.608, 84.680],
  ["M6", 106.408, 84.680],
  ["M6", 117.208, 84.680],
  ["M6", 128.008, 84.680],
  ["M6", 138.808, 84.680],
  ["M6", 149.608, 84.680],
  ["M6", 160.408, 84.680],
  ["M6", 171.208, 84.680],
  ["M6", 182.008, 84.680],
  ["M6", 192.808, 84.680],
  ["M6", 203.608, 84.680],
  ["M6", 214.408, 84.680],
  ["M6", 9.208, 92.780],
  ["M6", 20.008, 92.780],
  ["M6", 30.808, 92.780],
  ["M6", 41.608, 92.780],
  ["M6", 52.408, 92.780],
  ["M6", 63.208, 92.780],
  ["M6", 74.008, 92.780],
  ["M6", 84.808, 92.780],
  ["M6", 95.608, 92.780],
  ["M6", 106.408, 92.780],
  ["M6", 117.208, 92.780],
  ["M6", 128.008, 92.780],
  ["M6", 138.808, 92.780],
  ["M6", 149.608, 92.780],
  ["M6", 160.408, 92.780],
  ["M6", 171.208, 92.780],
  ["M6", 182.008, 92.780],
  ["M6", 192.808, 92.780],
  ["M6", 203.608, 92.780],
  ["M6", 214.408, 92.780],
  ["M6", 9.208, 100.880],
  ["M6", 20.008, 100.880],
  ["M6", 30.808, 100.880],
  ["M6", 41.608, 100.880],
  ["M6", 52.408, 100.880],
  ["M6", 63.208, 100.880],
  ["M6", 74.008, 100.880],
  ["M6", 84.808, 100.880],
  ["M6", 95.608, 100.880],
  ["M6", 106.408, 100.880],
  ["M6", 117.208, 100.880],
  ["M6", 128.008, 100.880],
  ["M6", 138.808, 100.880],
  ["M6", 149.608, 100.880],
  ["M6", 160.408, 100.880],
  ["M6", 171.208, 100.880],
  ["M6", 182.008, 100.880],
  ["M6", 192.808, 100.880],
  ["M6", 203.608, 100.880],
  ["M6", 214.408, 100.880],
]
sources.VSS = [
  ["M6", 3.808, 2.880],
  ["M6", 14.608, 2.880],
  ["M6", 25.408, 2.880],
  ["M6", 36.208, 2.880],
  ["M6", 47.008, 2.880],
  ["M6", 57.808, 2.880],
  ["M6", 68.608, 2.880],
  ["M6", 79.408, 2.880],
  ["M6", 90.208, 2.880],
  ["M6", 101.008, 2.880],
  ["M6", 111.808, 2.880],
  ["M6", 122.608, 2.880],
  ["M6", 133.408, 2.880],
  ["M6", 144.208, 2.880],
  ["M6", 155.008, 2.880],
  ["M6", 165.808, 2.880],
  ["M6", 176.608, 2.880],
  ["M6", 187.408, 2.880],
  ["M6", 198.208, 2.880],
  ["M6", 209.008, 2.880],
  ["M6", 3.808, 10.980],
  ["M6", 14.608, 10.980],
  ["M6", 25.408, 10.980],
  ["M6", 36.208, 10.980],
  ["M6", 47.008, 10.980],
  ["M6", 57.808, 10.980],
  ["M6", 68.608, 10.980],
  ["M6", 79.408, 10.980],
  ["M6", 90.208, 10.980],
  ["M6", 101.008, 10.980],
  ["M6", 111.808, 10.980],
  ["M6", 122.608, 10.980],
  ["M6", 133.408, 10.980],
  ["M6", 144.208, 10.980],
  ["M6", 155.008, 10.980],
  ["M6", 165.808, 10.980],
  ["M6", 176.608, 10.980],
  ["M6", 187.408, 10.980],
  ["M6", 198.208, 10.980],
  ["M6", 209.008, 10.980],
  ["M6", 3.808, 19.080],
  ["M6", 14.608, 19.080],
  ["M6", 25.408, 19.080],
  ["M6", 36.208, 19.080],
  ["M6", 47.008, 19.080],
  ["M6", 57.808, 19.080],
  ["M6", 68.608, 19.080],
  ["M6", 79.408, 19.080],
  ["M6", 90.208, 19.080],
  ["M6", 101.008, 19.080],
  ["M6", 111.808, 19.080],
  ["M6", 122.608, 19.080],
  ["M6", 133.408, 19.080],
  ["M6", 144.208, 19.080],
  ["M6", 155.008, 19.080],
  ["M6", 165.808, 19.080],
  ["M6", 176.608, 19.080],
  ["M6", 187.408, 19.080],
  ["M6", 198.208, 19.080],
  ["M6", 209.008, 19.080],
  ["M6", 3.808, 27.180],
  ["M6", 14.608, 27.180],
  ["M6", 25.408, 27.180],
  ["M6", 36.208, 27.180],
  ["M6", 47.008, 27.180],
  ["M6", 57.808, 27.180],
  ["M6", 68.608, 27.180],
  ["M6", 79.408, 27.180],
  ["M6", 90.208, 27.180],
  ["M6", 101.008, 27.180],
  ["M6", 111.808, 27.180],
  ["M6", 122.608, 27.180],
  ["M6", 133.408, 27.180],
  ["M6", 144.208, 27.180],
  ["M6", 155.008, 27.180],
  ["M6", 165.808, 27.180],
  ["M6", 176.608, 27.180],
  ["M6", 187.408, 27.180],
  ["M6", 198.208, 27.180],
  ["M6", 209.008, 27.180],
  ["M6", 3.808, 35.280],
  ["M6", 14.608, 35.280],
  ["M6", 25.408, 35.280],
  ["M6", 36.208, 35.280],
  ["M6", 47.008, 35.280],
  ["M6", 57.808, 35.280],
  ["M6", 68.608, 35.280],
  ["M6", 79.408, 35.280],
  ["M6", 90.208, 35.280],
  ["M6", 101.008, 35.280],
  ["M6", 111.808, 35.280],
  ["M6", 122.608, 35.280],
  ["M6", 133.408, 35.280],
  ["M6", 144.208, 35.280],
  ["M6", 155.008, 35.280],
  ["M6", 165.808, 35.280],
  ["M6", 176.608, 35.280],
  ["M6", 187.408, 35.280],
  ["M6", 198.208, 35.280],
  ["M6", 209.008, 35.280],
  ["M6", 3.808, 43.380],
  ["M6", 14.608, 43.380],
  ["M6", 25.408, 43.380],
  ["M6", 36.208, 43.380],
  ["M6", 47.008, 43.380],
  ["M6", 57.808, 43.380],
  ["M6", 68.608, 43.380],
  ["M6", 79.408, 43.380],
  ["M6", 90.208, 43.380],
  ["M6", 101.008, 43.380],
  ["M6", 111.808, 43.380],
  ["M6", 122.608, 43.380],
  ["M6", 133.408, 43.380],
  ["M6", 144.208, 43.380],
  ["M6", 155.008, 43.380],
  ["M6", 165.808, 43.380],
  ["M6", 176.608, 43.380],
  ["M6", 187.408, 43.380],
  ["M6", 198.208, 43.380],
  ["M6", 209.008, 43.380],
  ["M6", 3.808, 51.480],
  ["M6", 14.608, 51.480],
  ["M6", 25.408, 51.480],
  ["M6", 36.208, 51.480],
  ["M6", 47.008, 51.480],
  ["M6", 57.808, 51.480],
  ["M6", 68.608, 51.480],
  ["M6", 79.408, 51.480],
  ["M6", 90.208, 51.480],
  ["M6", 101.008, 51.480],
  ["M6", 111.808, 51.480],
  ["M6", 122.608, 51.480],
  ["M6", 133.408, 51.480],
  ["M6", 144.208, 51.480],
  ["M6", 155.008, 51.480],
  ["M6", 165.808, 51.480],
  ["M6", 176.608, 51.480],
  ["M6", 187.408, 51.480],
  ["M6", 198.208, 51.480],
  ["M6", 209.008, 51.480],
  ["M6", 3.808, 59.580],
  ["M6", 14.608, 59.580],
  ["M6", 25.408, 59.580],
  ["M6", 36.208, 59.580],
  ["M6", 47.008, 59.580],
  ["M6", 57.808, 59.580],
  ["M6", 68.608, 59.580],
  ["M6", 79.408, 59.580],
  ["M6", 90.208, 59.580],
  ["M6", 101.008, 59.580],
  ["M6", 111.808, 59.580],
  ["M6", 122.608, 59.580],
  ["M6", 133.408, 59.580],
  ["M6", 144.208, 59.580],
  ["M6", 155.008, 59.580],
  ["M6", 165.808, 59.580],
  ["M6", 176.608, 59.580],
  ["M6", 187.408, 59.580],
  ["M6", 198.208, 59.580],
  ["M6", 209.008, 59.580],
  ["M6", 3.808, 67.680],
  ["M6", 14.608, 67.680],
  ["M6", 25.408, 67.680],
  ["M6", 36.208, 67.680],
  ["M6", 47.008, 67.680],
  ["M6", 57.808, 67.680],
  ["M6", 68.608, 67.680],
  ["M6", 79.408, 67.680],
  ["M6", 90.208, 67.680],
  ["M6", 101.008, 67.680],
  ["M6", 111.808, 67.680],
  ["M6", 122.608, 67.680],
  ["M6", 133.408, 67.680],
  ["M6", 144.208, 67.680],
  ["M6", 155.008, 67.680],
  ["M6", 165.808, 67.680],
  ["M6", 176.608, 67.680],
  ["M6", 187.408, 67.680],
  ["M6", 198.208, 67.680],
  ["M6", 209.008, 67.680],
  ["M6", 3.808, 75.780],
  ["M6", 14.608, 75.780],
  ["M6", 25.408, 75.780],
  ["M6", 36.208, 75.780],
  ["M6", 47.008, 75.780],
  ["M6", 57.808, 75.780],
  ["M6", 68.608, 75.780],
  ["M6", 79.408, 75.780],
  ["M6", 90.208, 75.780],
  ["M6", 101.008, 75.780],
  ["M6", 111.808, 75.780],
  ["M6", 122.608, 75.780],
  ["M6", 133.408, 75.780],
  ["M6", 144.208, 75.780],
  ["M6", 155.008, 75.780],
  ["M6", 165.808, 75.780],
  ["M6", 176.608, 75.780],
  ["M6", 187.408, 75.780],
  ["M6", 198.208, 75.780],
  ["M6", 209.008, 75.780],
  ["M6", 3.808, 83.880],
  ["M6", 14.608, 83.880],
  ["M6", 25.408, 83.880],
  ["M6", 36.208, 83.880],
  ["M6", 47.008, 83.880],
  ["M6", 57.808, 83.880],
  ["M6", 68.608, 83.880],
  ["M6", 79.408, 83.880],
  ["M6", 90.208, 83.880],
  ["M6", 101.008, 83.880],
  ["M6", 111.808, 83.880],
  ["M6", 122.608, 83.880],
  ["M6", 133.408, 83.880],
  ["M6", 144.208, 83.880],
  ["M6", 155.008, 83.880],
  ["M6", 165.808, 83.880],
  ["M6", 176.608, 83.880],
  ["M6", 187.408, 83.880],
  ["M6", 198.208, 83.880],
  ["M6", 209.008, 83.880],
  ["M6", 3.808, 91.980],
  ["M6", 14.608, 91.980],
  ["M6", 25.408, 91.980],
  ["M6", 36.208, 91.980],
  ["M6", 47.008, 91.980],
  ["M6", 57.808, 91.980],
  ["M6", 68.608, 91.980],
  ["M6", 79.408, 91.980],
  ["M6", 90.208, 91.980],
  ["M6", 101.008, 91.980],
  ["M6", 111.808, 91.980],
  ["M6", 122.608, 91.980],
  ["M6", 133.408, 91.980],
  ["M6", 144.208, 91.980],
  ["M6", 155.008, 91.980],
  ["M6", 165.808, 91.980],
  ["M6", 176.608, 91.980],
  ["M6", 187.408, 91.980],
  ["M6", 198.208, 91.980],
  ["M6", 209.008, 91.980],
  ["M6", 3.808, 100.080],
  ["M6", 14.608, 100.080],
  ["M6", 25.408, 100.080],
  ["M6", 36.208, 100.080],
  ["M6", 47.008, 100.080],
  ["M6", 57.808, 100.080],
  ["M6", 68.608, 100.080],
  ["M6", 79.408, 100.080],
  ["M6", 90.208, 100.080],
  ["M6", 101.008, 100.080],
  ["M6", 111.808, 100.080],
  ["M6", 122.608, 100.080],
  ["M6", 133.408, 100.080],
  ["M6", 144.208, 100.080],
  ["M6", 155.008, 100.080],
  ["M6", 165.808, 100.080],
  ["M6", 176.608, 100.080],
  ["M6", 187.408, 100.080],
  ["M6", 198.208, 100.080],
  ["M6", 209.008, 100.080],
  ["M6", 3.808, 108.180],
  ["M6", 14.608, 108.180],
  ["M6", 25.408, 108.180],
  ["M6", 36.208, 108.180],
  ["M6", 47.008, 108.180],
  ["M6", 57.808, 108.180],
  ["M6", 68.608, 108.180],
  ["M6", 79.408, 108.180],
  ["M6", 90.208, 108.180],
  ["M6", 101.008, 108.180],
  ["M6", 111.808, 108.180],
  ["M6", 122.608, 108.180],
  ["M6", 133.408, 108.180],
  ["M6", 144.208, 108.180],
  ["M6", 155.008, 108.180],
  ["M6", 165.808, 108.180],
  ["M6", 176.608, 108.180],
  ["M6", 187.408, 108.180],
  ["M6", 198.208, 108.180],
  ["M6", 209.008, 108.180],
]
