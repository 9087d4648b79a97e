include = "signoff/kayes_topn.limits.toml"
design = "design.json"
# 67,000 cells flat: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# In shift the neighbours shift on the same clocks, so the outside delays stay those of the functional mode.
[[timing.port]]
name = ["rows_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["results_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the ports, each asserted at once and released through the two-stage reset_sync of its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains stitched after global placement, so only the layout has them"

[[allow]]
what = "unread_input"
names = [
    "csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]",
    "rows_tkeep[1]", "rows_tkeep[2]", "rows_tkeep[3]", "rows_tkeep[4]", "rows_tkeep[5]", "rows_tkeep[6]", "rows_tkeep[7]", "rows_tkeep[8]",
    "rows_tkeep[9]", "rows_tkeep[10]", "rows_tkeep[11]", "rows_tkeep[12]", "rows_tkeep[13]", "rows_tkeep[14]", "rows_tkeep[15]", "rows_tkeep[17]",
    "rows_tkeep[18]", "rows_tkeep[19]", "rows_tkeep[20]", "rows_tkeep[21]", "rows_tkeep[22]", "rows_tkeep[23]", "rows_tkeep[24]", "rows_tkeep[25]",
    "rows_tkeep[26]", "rows_tkeep[27]", "rows_tkeep[28]", "rows_tkeep[29]", "rows_tkeep[30]", "rows_tkeep[31]", "rows_tkeep[33]", "rows_tkeep[34]",
    "rows_tkeep[35]", "rows_tkeep[36]", "rows_tkeep[37]", "rows_tkeep[38]", "rows_tkeep[39]", "rows_tkeep[40]", "rows_tkeep[41]", "rows_tkeep[42]",
    "rows_tkeep[43]", "rows_tkeep[44]", "rows_tkeep[45]", "rows_tkeep[46]", "rows_tkeep[47]", "rows_tkeep[49]", "rows_tkeep[50]", "rows_tkeep[51]",
    "rows_tkeep[52]", "rows_tkeep[53]", "rows_tkeep[54]", "rows_tkeep[55]", "rows_tkeep[56]", "rows_tkeep[57]", "rows_tkeep[58]", "rows_tkeep[59]",
    "rows_tkeep[60]", "rows_tkeep[61]", "rows_tkeep[62]", "rows_tkeep[63]",
]
reason = "register addresses are word aligned, and only bit 16t of rows_tkeep marks tuple t present"

[[allow]]
what = "constant_output"
names = [
    "csr_bresp[0]", "csr_rresp",
    "results_tdata[112]", "results_tdata[113]", "results_tdata[114]", "results_tdata[115]",
    "results_tdata[116]", "results_tdata[117]", "results_tdata[118]", "results_tdata[119]",
    "results_tdata[120]", "results_tdata[121]", "results_tdata[122]", "results_tdata[123]",
    "results_tdata[124]", "results_tdata[125]", "results_tdata[126]", "results_tdata[127]",
]
reason = "a write answers OKAY or SLVERR and a read always OKAY, and the top 16 bits of a result are reserved as 0"
