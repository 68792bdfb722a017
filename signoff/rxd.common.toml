# ----------------------------------------------------------------------------
# rxd.common.toml : sign-off settings shared by every rxd layout
# ----------------------------------------------------------------------------

# The timing audit of the routed block walks every port and clock pair on
# one thread; at 120,000 cells it did not end within three times its
# standard time-out, so every time-out is taken eight times.
patience = 8

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# The specification gives the scan ports no functional budget. They take
# those of the core ports and of the ring, so that each chain's first scan
# input is timed.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.450]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous at the pin, synchronised in core_clk and applied synchronously"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "asynchronous at the pin, synchronised in ring_clk and applied synchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.u_regs.acknowledge", "u_init.core_reset", "u_init.init_busy"]
reason = "ring handshake request and acknowledge, and the core's reset and sweep state, each a level into rxd_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.flit_address", "u_ring.flit_write", "u_ring.flit_data", "u_ring.u_regs.read_data"]
reason = "held stable under the request or the acknowledge, and loaded through a clock gate that the synchronised handshake enables"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and again leaf by leaf after the clock tree"

# ----------------------------------------------------------------------------
# Power feeds
# ----------------------------------------------------------------------------

# Points along each rail's M9 strap under its 16 um bumps, 50 um apart per
# rail, as the floorplan writes them to build/flow/floorplan/bump_feeds.toml,
# for the 381.888 um by 238.680 um core at N = 3. Points of a pad beyond
# the end of its strap are left out.
[power]
sources.VDD = [
    ["M9", 38.860, 30.860],
    ["M9", 38.860, 34.860],
    ["M9", 38.860, 38.860],
    ["M9", 38.860, 42.860],
    ["M9", 38.860, 46.860],
    ["M9", 38.860, 80.860],
    ["M9", 38.860, 84.860],
    ["M9", 38.860, 88.860],
    ["M9", 38.860, 92.860],
    ["M9", 38.860, 96.860],
    ["M9", 38.860, 130.860],
    ["M9", 38.860, 134.860],
    ["M9", 38.860, 138.860],
    ["M9", 38.860, 142.860],
    ["M9", 38.860, 146.860],
    ["M9", 38.860, 180.860],
    ["M9", 38.860, 184.860],
    ["M9", 38.860, 188.860],
    ["M9", 38.860, 192.860],
    ["M9", 38.860, 196.860],
    ["M9", 38.860, 230.860],
    ["M9", 38.860, 234.860],
    ["M9", 38.860, 238.860],
    ["M9", 88.860, 30.860],
    ["M9", 88.860, 34.860],
    ["M9", 88.860, 38.860],
    ["M9", 88.860, 42.860],
    ["M9", 88.860, 46.860],
    ["M9", 88.860, 80.860],
    ["M9", 88.860, 84.860],
    ["M9", 88.860, 88.860],
    ["M9", 88.860, 92.860],
    ["M9", 88.860, 96.860],
    ["M9", 88.860, 130.860],
    ["M9", 88.860, 134.860],
    ["M9", 88.860, 138.860],
    ["M9", 88.860, 142.860],
    ["M9", 88.860, 146.860],
    ["M9", 88.860, 180.860],
    ["M9", 88.860, 184.860],
    ["M9", 88.860, 188.860],
    ["M9", 88.860, 192.860],
    ["M9", 88.860, 196.860],
    ["M9", 88.860, 230.860],
    ["M9", 88.860, 234.860],
    ["M9", 88.860, 238.860],
    ["M9", 138.860, 30.860],
    ["M9", 138.860, 34.860],
    ["M9", 138.860, 38.860],
    ["M9", 138.860, 42.860],
    ["M9", 138.860, 46.860],
    ["M9", 138.860, 80.860],
    ["M9", 138.860, 84.860],
    ["M9", 138.860, 88.860],
    ["M9", 138.860, 92.860],
    ["M9", 138.860, 96.860],
    ["M9", 138.860, 130.860],
    ["M9", 138.860, 134.860],
    ["M9", 138.860, 138.860],
    ["M9", 138.860, 142.860],
    ["M9", 138.860, 146.860],
    ["M9", 138.860, 180.860],
    ["M9", 138.860, 184.860],
    ["M9", 138.860, 188.860],
    ["M9", 138.860, 192.860],
    ["M9", 138.860, 196.860],
    ["M9", 138.860, 230.860],
    ["M9", 138.860, 234.860],
    ["M9", 138.860, 238.860],
    ["M9", 188.860, 30.860],
    ["M9", 188.860, 34.860],
    ["M9", 188.860, 38.860],
    ["M9", 188.860, 42.860],
    ["M9", 188.860, 46.860],
    ["M9", 188.860, 80.860],
    ["M9", 188.860, 84.860],
    ["M9", 188.860, 88.860],
    ["M9", 188.860, 92.860],
    ["M9", 188.860, 96.860],
    ["M9", 188.860, 130.860],
    ["M9", 188.860, 134.860],
    ["M9", 188.860, 138.860],
    ["M9", 188.860, 142.860],
    ["M9", 188.860, 146.860],
    ["M9", 188.860, 180.860],
    ["M9", 188.860, 184.860],
    ["M9", 188.860, 188.860],
    ["M9", 188.860, 192.860],
    ["M9", 188.860, 196.860],
    ["M9", 188.860, 230.860],
    ["M9", 188.860, 234.860],
    ["M9", 188.860, 238.860],
    ["M9", 238.860, 30.860],
    ["M9", 238.860, 34.860],
    ["M9", 238.860, 38.860],
    ["M9", 238.860, 42.860],
    ["M9", 238.860, 46.860],
    ["M9", 238.860, 80.860],
    ["M9", 238.860, 84.860],
    ["M9", 238.860, 88.860],
    ["M9", 238.860, 92.860],
    ["M9", 238.860, 96.860],
    ["M9", 238.860, 130.860],
    ["M9", 238.860, 134.860],
    ["M9", 238.860, 138.860],
    ["M9", 238.860, 142.860],
    ["M9", 238.860, 146.860],
    ["M9", 238.860, 180.860],
    ["M9", 238.860, 184.860],
    ["M9", 238.860, 188.860],
    ["M9", 238.860, 192.860],
    ["M9", 238.860, 196.860],
    ["M9", 238.860, 230.860],
    ["M9", 238.860, 234.860],
    ["M9", 238.860, 238.860],
    ["M9", 288.860, 30.860],
    ["M9", 288.860, 34.860],
    ["M9", 288.860, 38.860],
    ["M9", 288.860, 42.860],
    ["M9", 288.860, 46.860],
    ["M9", 288.860, 80.860],
    ["M9", 288.860, 84.860],
    ["M9", 288.860, 88.860],
    ["M9", 288.860, 92.860],
    ["M9", 288.860, 96.860],
    ["M9", 288.860, 130.860],
    ["M9", 288.860, 134.860],
    ["M9", 288.860, 138.860],
    ["M9", 288.860, 142.860],
    ["M9", 288.860, 146.860],
    ["M9", 288.860, 180.860],
    ["M9", 288.860, 184.860],
    ["M9", 288.860, 188.860],
    ["M9", 288.860, 192.860],
    ["M9", 288.860, 196.860],
    ["M9", 288.860, 230.860],
    ["M9", 288.860, 234.860],
    ["M9", 288.860, 238.860],
    ["M9", 338.860, 30.860],
    ["M9", 338.860, 34.860],
    ["M9", 338.860, 38.860],
    ["M9", 338.860, 42.860],
    ["M9", 338.860, 46.860],
    ["M9", 338.860, 80.860],
    ["M9", 338.860, 84.860],
    ["M9", 338.860, 88.860],
    ["M9", 338.860, 92.860],
    ["M9", 338.860, 96.860],
    ["M9", 338.860, 130.860],
    ["M9", 338.860, 134.860],
    ["M9", 338.860, 138.860],
    ["M9", 338.860, 142.860],
    ["M9", 338.860, 146.860],
    ["M9", 338.860, 180.860],
    ["M9", 338.860, 184.860],
    ["M9", 338.860, 188.860],
    ["M9", 338.860, 192.860],
    ["M9", 338.860, 196.860],
    ["M9", 338.860, 230.860],
    ["M9", 338.860, 234.860],
    ["M9", 338.860, 238.860]
]
sources.VSS = [
    ["M9", 13.860, 13.860],
    ["M9", 13.860, 17.860],
    ["M9", 13.860, 21.860],
    ["M9", 13.860, 55.860],
    ["M9", 13.860, 59.860],
    ["M9", 13.860, 63.860],
    ["M9", 13.860, 67.860],
    ["M9", 13.860, 71.860],
    ["M9", 13.860, 105.860],
    ["M9", 13.860, 109.860],
    ["M9", 13.860, 113.860],
    ["M9", 13.860, 117.860],
    ["M9", 13.860, 121.860],
    ["M9", 13.860, 155.860],
    ["M9", 13.860, 159.860],
    ["M9", 13.860, 163.860],
    ["M9", 13.860, 167.860],
    ["M9", 13.860, 171.860],
    ["M9", 13.860, 205.860],
    ["M9", 13.860, 209.860],
    ["M9", 13.860, 213.860],
    ["M9", 13.860, 217.860],
    ["M9", 13.860, 221.860],
    ["M9", 63.860, 13.860],
    ["M9", 63.860, 17.860],
    ["M9", 63.860, 21.860],
    ["M9", 63.860, 55.860],
    ["M9", 63.860, 59.860],
    ["M9", 63.860, 63.860],
    ["M9", 63.860, 67.860],
    ["M9", 63.860, 71.860],
    ["M9", 63.860, 105.860],
    ["M9", 63.860, 109.860],
    ["M9", 63.860, 113.860],
    ["M9", 63.860, 117.860],
    ["M9", 63.860, 121.860],
    ["M9", 63.860, 155.860],
    ["M9", 63.860, 159.860],
    ["M9", 63.860, 163.860],
    ["M9", 63.860, 167.860],
    ["M9", 63.860, 171.860],
    ["M9", 63.860, 205.860],
    ["M9", 63.860, 209.860],
    ["M9", 63.860, 213.860],
    ["M9", 63.860, 217.860],
    ["M9", 63.860, 221.860],
    ["M9", 113.860, 13.860],
    ["M9", 113.860, 17.860],
    ["M9", 113.860, 21.860],
    ["M9", 113.860, 55.860],
    ["M9", 113.860, 59.860],
    ["M9", 113.860, 63.860],
    ["M9", 113.860, 67.860],
    ["M9", 113.860, 71.860],
    ["M9", 113.860, 105.860],
    ["M9", 113.860, 109.860],
    ["M9", 113.860, 113.860],
    ["M9", 113.860, 117.860],
    ["M9", 113.860, 121.860],
    ["M9", 113.860, 155.860],
    ["M9", 113.860, 159.860],
    ["M9", 113.860, 163.860],
    ["M9", 113.860, 167.860],
    ["M9", 113.860, 171.860],
    ["M9", 113.860, 205.860],
    ["M9", 113.860, 209.860],
    ["M9", 113.860, 213.860],
    ["M9", 113.860, 217.860],
    ["M9", 113.860, 221.860],
    ["M9", 163.860, 13.860],
    ["M9", 163.860, 17.860],
    ["M9", 163.860, 21.860],
    ["M9", 163.860, 55.860],
    ["M9", 163.860, 59.860],
    ["M9", 163.860, 63.860],
    ["M9", 163.860, 67.860],
    ["M9", 163.860, 71.860],
    ["M9", 163.860, 105.860],
    ["M9", 163.860, 109.860],
    ["M9", 163.860, 113.860],
    ["M9", 163.860, 117.860],
    ["M9", 163.860, 121.860],
    ["M9", 163.860, 155.860],
    ["M9", 163.860, 159.860],
    ["M9", 163.860, 163.860],
    ["M9", 163.860, 167.860],
    ["M9", 163.860, 171.860],
    ["M9", 163.860, 205.860],
    ["M9", 163.860, 209.860],
    ["M9", 163.860, 213.860],
    ["M9", 163.860, 217.860],
    ["M9", 163.860, 221.860],
    ["M9", 213.860, 13.860],
    ["M9", 213.860, 17.860],
    ["M9", 213.860, 21.860],
    ["M9", 213.860, 55.860],
    ["M9", 213.860, 59.860],
    ["M9", 213.860, 63.860],
    ["M9", 213.860, 67.860],
    ["M9", 213.860, 71.860],
    ["M9", 213.860, 105.860],
    ["M9", 213.860, 109.860],
    ["M9", 213.860, 113.860],
    ["M9", 213.860, 117.860],
    ["M9", 213.860, 121.860],
    ["M9", 213.860, 155.860],
    ["M9", 213.860, 159.860],
    ["M9", 213.860, 163.860],
    ["M9", 213.860, 167.860],
    ["M9", 213.860, 171.860],
    ["M9", 213.860, 205.860],
    ["M9", 213.860, 209.860],
    ["M9", 213.860, 213.860],
    ["M9", 213.860, 217.860],
    ["M9", 213.860, 221.860],
    ["M9", 263.860, 13.860],
    ["M9", 263.860, 17.860],
    ["M9", 263.860, 21.860],
    ["M9", 263.860, 55.860],
    ["M9", 263.860, 59.860],
    ["M9", 263.860, 63.860],
    ["M9", 263.860, 67.860],
    ["M9", 263.860, 71.860],
    ["M9", 263.860, 105.860],
    ["M9", 263.860, 109.860],
    ["M9", 263.860, 113.860],
    ["M9", 263.860, 117.860],
    ["M9", 263.860, 121.860],
    ["M9", 263.860, 155.860],
    ["M9", 263.860, 159.860],
    ["M9", 263.860, 163.860],
    ["M9", 263.860, 167.860],
    ["M9", 263.860, 171.860],
    ["M9", 263.860, 205.860],
    ["M9", 263.860, 209.860],
    ["M9", 263.860, 213.860],
    ["M9", 263.860, 217.860],
    ["M9", 263.860, 221.860],
    ["M9", 313.860, 13.860],
    ["M9", 313.860, 17.860],
    ["M9", 313.860, 21.860],
    ["M9", 313.860, 55.860],
    ["M9", 313.860, 59.860],
    ["M9", 313.860, 63.860],
    ["M9", 313.860, 67.860],
    ["M9", 313.860, 71.860],
    ["M9", 313.860, 105.860],
    ["M9", 313.860, 109.860],
    ["M9", 313.860, 113.860],
    ["M9", 313.860, 117.860],
    ["M9", 313.860, 121.860],
    ["M9", 313.860, 155.860],
    ["M9", 313.860, 159.860],
    ["M9", 313.860, 163.860],
    ["M9", 313.860, 167.860],
    ["M9", 313.860, 171.860],
    ["M9", 313.860, 205.860],
    ["M9", 313.860, 209.860],
    ["M9", 313.860, 213.860],
    ["M9", 313.860, 217.860],
    ["M9", 313.860, 221.860],
    ["M9", 363.860, 13.860],
    ["M9", 363.860, 17.860],
    ["M9", 363.860, 21.860],
    ["M9", 363.860, 55.860],
    ["M9", 363.860, 59.860],
    ["M9", 363.860, 63.860],
    ["M9", 363.860, 67.860],
    ["M9", 363.860, 71.860],
    ["M9", 363.860, 105.860],
    ["M9", 363.860, 109.860],
    ["M9", 363.860, 113.860],
    ["M9", 363.860, 117.860],
    ["M9", 363.860, 121.860],
    ["M9", 363.860, 155.860],
    ["M9", 363.860, 159.860],
    ["M9", 363.860, 163.860],
    ["M9", 363.860, 167.860],
    ["M9", 363.860, 171.860],
    ["M9", 363.860, 205.860],
    ["M9", 363.860, 209.860],
    ["M9", 363.860, 213.860],
    ["M9", 363.860, 217.860],
    ["M9", 363.860, 221.860]
]

# ----------------------------------------------------------------------------
# Reserved fields
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
    "res0_data[146]", "res0_data[147]", "res0_data[148]", "res0_data[149]",
    "res0_data[150]", "res0_data[151]", "res0_data[152]", "res0_data[153]",
    "res0_data[154]", "res0_data[155]", "res0_data[156]", "res0_data[157]",
    "res0_data[158]", "res0_data[159]", "res1_data[146]", "res1_data[147]",
    "res1_data[148]", "res1_data[149]", "res1_data[150]", "res1_data[151]",
    "res1_data[152]", "res1_data[153]", "res1_data[154]", "res1_data[155]",
    "res1_data[156]", "res1_data[157]", "res1_data[158]", "res1_data[159]",
    "dfr0_data[16]", "dfr0_data[17]", "dfr0_data[18]", "dfr0_data[19]",
    "dfr0_data[20]", "dfr0_data[21]", "dfr0_data[22]", "dfr0_data[23]",
    "dfr1_data[16]", "dfr1_data[17]", "dfr1_data[18]", "dfr1_data[19]",
    "dfr1_data[20]", "dfr1_data[21]", "dfr1_data[22]", "dfr1_data[23]",
    "cpl_data[124]", "cpl_data[125]", "cpl_data[126]", "cpl_data[127]",
    "cpl_data[252]", "cpl_data[253]", "cpl_data[254]", "cpl_data[255]"
]
reason = "reserved fields of the result, defer and completion words, driven as zero by the interface specification"

[[allow]]
what   = "unread_input"
names  = [
    "hdr0_data[126]", "hdr0_data[127]", "hdr1_data[126]", "hdr1_data[127]",
    "upd_data[87]", "upd_data[88]", "upd_data[89]", "upd_data[90]",
    "upd_data[91]", "upd_data[92]", "upd_data[93]", "upd_data[94]",
    "upd_data[95]", "upd_data[96]", "upd_data[97]", "upd_data[98]",
    "upd_data[99]", "upd_data[100]", "upd_data[101]", "upd_data[102]",
    "upd_data[103]", "upd_data[104]", "upd_data[105]", "upd_data[106]",
    "upd_data[107]", "upd_data[108]", "upd_data[109]", "upd_data[110]",
    "upd_data[111]", "upd_data[112]", "upd_data[113]", "upd_data[114]",
    "upd_data[115]", "upd_data[116]", "upd_data[117]", "upd_data[118]",
    "upd_data[119]", "upd_data[120]", "upd_data[121]", "upd_data[122]",
    "upd_data[123]", "upd_data[124]", "upd_data[125]", "upd_data[126]",
    "upd_data[127]", "upd_data[128]", "upd_data[129]", "upd_data[130]",
    "upd_data[131]", "upd_data[132]", "upd_data[133]", "upd_data[134]",
    "upd_data[135]", "upd_data[136]", "upd_data[137]", "upd_data[138]",
    "upd_data[139]", "upd_data[140]", "upd_data[141]", "upd_data[142]",
    "upd_data[143]", "upd_data[144]", "upd_data[145]", "upd_data[146]",
    "upd_data[147]", "upd_data[148]", "upd_data[149]", "upd_data[150]",
    "upd_data[151]", "upd_data[152]", "upd_data[153]", "upd_data[154]",
    "upd_data[155]", "upd_data[156]", "upd_data[157]", "upd_data[158]",
    "upd_data[159]", "upd_data[160]", "upd_data[161]", "upd_data[162]",
    "upd_data[163]", "upd_data[164]", "upd_data[165]", "upd_data[166]",
    "upd_data[167]", "upd_data[168]", "upd_data[169]", "upd_data[170]",
    "upd_data[171]", "upd_data[172]", "upd_data[173]", "upd_data[174]",
    "upd_data[175]", "upd_data[176]", "upd_data[177]", "upd_data[178]",
    "upd_data[179]", "upd_data[180]", "upd_data[181]", "upd_data[182]",
    "upd_data[183]", "upd_data[184]", "upd_data[185]", "upd_data[186]",
    "upd_data[187]", "upd_data[188]", "upd_data[189]", "upd_data[190]",
    "upd_data[191]"
]
reason = "reserved fields of the header and update words, ignored by the interface specification"
