include = "signoff/ufd_tile.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ufd_tile.synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is an asynchronous input, synchronised on the free core clock"

[[crossing]]
scheme = "synchroniser"
from = ["s_axi_aresetn"]
modes = ["func"]
reason = "the register-port reset is an asynchronous input, synchronised on the divided clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
