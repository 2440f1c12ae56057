[[mode]]
name = "func"
sdc = ["constraints/pcg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcg_shift.sdc"]

# macros with our own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# functional ports while the chains shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ref_rst_n"]
reason = "each reset enters through its own synchronizer, asserted asynchronously and released on its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_batch_timer.toggle"]
reason = "the reference tick toggles once per ref_clk period and is sampled by a two-flop synchronizer in clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# outputs that the interface fixes
[[allow]]
what = "constant_output"
names = [
    "db_data[17]", "db_data[18]", "db_data[19]", "db_data[20]", "db_data[21]", "db_data[22]", "db_data[23]",
    "db_data[24]", "db_data[25]", "db_data[26]", "db_data[27]", "db_data[28]", "db_data[29]", "db_data[30]",
    "db_data[31]", "db_data[32]", "db_data[33]", "db_data[34]", "db_data[35]", "db_data[36]", "db_data[37]",
    "db_data[38]", "db_data[39]", "db_data[40]", "db_data[41]", "db_data[42]", "db_data[43]", "db_data[44]",
    "db_data[45]", "db_data[46]", "db_data[47]", "db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]",
    "db_data[52]", "db_data[53]", "db_data[54]", "db_data[55]", "db_data[56]", "db_data[57]", "db_data[58]",
    "db_data[59]", "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]"
]
reason = "doorbell bits 63 to 17 are zero by the interface (section Doorbell)"

[[allow]]
what = "constant_output"
names = [
    "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
    "m_axi_araddr[5]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
    "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_arburst[0]", "m_axi_arburst[1]"
]
reason = "every read is 64-byte aligned, of size 6, burst INCR and at most 5 beats long (interface, section Ports)"

# inputs that the interface ignores
[[allow]]
what = "unread_input"
names = [
    "iommu_rsp_data[39]", "iommu_rsp_data[40]", "iommu_rsp_data[41]", "iommu_rsp_data[42]", "iommu_rsp_data[43]",
    "iommu_rsp_data[44]", "iommu_rsp_data[45]", "iommu_rsp_data[46]", "iommu_rsp_data[47]", "iommu_rsp_data[48]",
    "iommu_rsp_data[49]", "iommu_rsp_data[50]", "iommu_rsp_data[51]", "iommu_rsp_data[52]", "iommu_rsp_data[53]",
    "iommu_rsp_data[54]", "iommu_rsp_data[55]", "iommu_rsp_data[56]", "iommu_rsp_data[57]", "iommu_rsp_data[58]",
    "iommu_rsp_data[59]", "iommu_rsp_data[60]", "iommu_rsp_data[61]", "iommu_rsp_data[62]", "iommu_rsp_data[63]"
]
reason = "IOMMU response bits 63 to 39 are ignored by the interface (section Address translation)"
