include = "signoff/tagmatch.limits.toml"
design = "design.json"

# the flow's work folder, e.g. -D work=build/flow-a for a trial run
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/tagmatch/base/1_2_yosys.v"
odb = "$work/results/asap7/tagmatch/base/6_final.odb"
gds = "$work/results/asap7/tagmatch/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the specification sets no scan budgets, so the tester's strobe is taken at
# a fifth of the 10 ns shift period each way
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# hand-off views in views/, written by make views from the final database
[[rebuilt]]
committed = "views/tagmatch.lef"
built = "$work/views/tagmatch.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$work/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$work/views/*.sdc"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host_ingress.u_fifo.write_gray", "u_host_ingress.u_fifo.read_gray", "u_host_ingress.u_fifo.write_binary[3]", "u_host_ingress.u_fifo.read_binary[3]", "u_host_ingress.flush_request", "u_host_ingress.flush_ack", "u_update.running"]
reason = "Gray pointers of the command FIFO (synthesis shares the top bit of each binary count with its Gray code), the host-reset flush handshake and the core's running flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_ingress.u_host_reset.first_stage"]
reason = "the host reset is asserted and released through a two-flop synchronizer, so that the FIFO pointers and entry clock gates, which have no reset, see it only at host_clk edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.sync_reset_n", "u_host_ingress.u_core_reset_catch.first_stage", "u_host_ingress.u_core_reset_catch.sync_reset_n"]
reason = "the core reset is asserted at once and released through a synchronizer in each domain: the core's own, and in the host domain a catch whose output reaches the host side only through the host-side two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host_ingress.u_fifo.g_entry[*].entry_data"]
to = ["u_host_ingress.cmd_data"]
reason = "command FIFO words, read only once the synchronized write pointer shows them written"

# reserved fields of the interface description
[[allow]]
what = "unread_input"
names = ["hdr_data[100]", "hdr_data[101]", "hdr_data[102]", "hdr_data[103]", "hdr_data[104]", "hdr_data[105]", "hdr_data[106]", "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "header bits 127:100 are reserved and ignored by the engine"

[[allow]]
what = "unread_input"
names = ["host_cmd_data[94]", "host_cmd_data[95]", "host_cmd_data[96]", "host_cmd_data[97]", "host_cmd_data[98]", "host_cmd_data[99]", "host_cmd_data[100]", "host_cmd_data[101]", "host_cmd_data[102]", "host_cmd_data[103]", "host_cmd_data[104]", "host_cmd_data[105]", "host_cmd_data[106]", "host_cmd_data[107]", "host_cmd_data[108]", "host_cmd_data[109]", "host_cmd_data[110]", "host_cmd_data[111]", "host_cmd_data[112]", "host_cmd_data[113]", "host_cmd_data[114]", "host_cmd_data[115]", "host_cmd_data[116]", "host_cmd_data[117]", "host_cmd_data[118]", "host_cmd_data[119]", "host_cmd_data[120]", "host_cmd_data[121]", "host_cmd_data[122]", "host_cmd_data[123]"]
reason = "command bits 123:94 are reserved in every command kind"

[[allow]]
what = "constant_output"
names = ["match_data[59]", "match_data[60]", "match_data[61]", "match_data[62]", "match_data[63]"]
reason = "result bits 63:59 belong to no field of any result kind and are zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL leaves scan_in unread and drives scan_out low"

[power]
workload = "test=workload"
# NIC bumps on a 50 um grid of sites for each rail, each a 20 um pad over
# the M9 straps of its rail, modelled as points every 2 um along each strap
# under the pad (written by scripts/feed_points.tcl from the final database)
sources.VDD = [
    ["M9", 21.460, 4.660], ["M9", 21.460, 6.660], ["M9", 21.460, 8.660], ["M9", 21.460, 10.660], ["M9", 21.460, 12.660], ["M9", 21.460, 14.660], ["M9", 21.460, 16.660], ["M9", 21.460, 18.660], ["M9", 21.460, 20.660], ["M9", 21.460, 22.660], ["M9", 21.460, 24.660], ["M9", 8.960, 4.660], ["M9", 8.960, 6.660], ["M9", 8.960, 8.660], ["M9", 8.960, 10.660], ["M9", 8.960, 12.660], ["M9", 8.960, 14.660], ["M9", 8.960, 16.660], ["M9", 8.960, 18.660], ["M9", 8.960, 20.660], ["M9", 8.960, 22.660], ["M9", 8.960, 24.660],
    ["M9", 21.460, 54.660], ["M9", 21.460, 56.660], ["M9", 21.460, 58.660], ["M9", 21.460, 60.660], ["M9", 21.460, 62.660], ["M9", 21.460, 64.660], ["M9", 21.460, 66.660], ["M9", 21.460, 68.660], ["M9", 21.460, 70.660], ["M9", 21.460, 72.660], ["M9", 21.460, 74.660], ["M9", 8.960, 54.660], ["M9", 8.960, 56.660], ["M9", 8.960, 58.660], ["M9", 8.960, 60.660], ["M9", 8.960, 62.660], ["M9", 8.960, 64.660], ["M9", 8.960, 66.660], ["M9", 8.960, 68.660], ["M9", 8.960, 70.660], ["M9", 8.960, 72.660], ["M9", 8.960, 74.660],
    ["M9", 21.460, 104.660], ["M9", 21.460, 106.660], ["M9", 21.460, 108.660], ["M9", 21.460, 110.660], ["M9", 21.460, 112.660], ["M9", 21.460, 114.660], ["M9", 21.460, 116.660], ["M9", 21.460, 118.660], ["M9", 21.460, 120.660], ["M9", 21.460, 122.660], ["M9", 21.460, 124.660], ["M9", 8.960, 104.660], ["M9", 8.960, 106.660], ["M9", 8.960, 108.660], ["M9", 8.960, 110.660], ["M9", 8.960, 112.660], ["M9", 8.960, 114.660], ["M9", 8.960, 116.660], ["M9", 8.960, 118.660], ["M9", 8.960, 120.660], ["M9", 8.960, 122.660], ["M9", 8.960, 124.660],
    ["M9", 71.460, 4.660], ["M9", 71.460, 6.660], ["M9", 71.460, 8.660], ["M9", 71.460, 10.660], ["M9", 71.460, 12.660], ["M9", 71.460, 14.660], ["M9", 71.460, 16.660], ["M9", 71.460, 18.660], ["M9", 71.460, 20.660], ["M9", 71.460, 22.660], ["M9", 71.460, 24.660], ["M9", 58.960, 4.660], ["M9", 58.960, 6.660], ["M9", 58.960, 8.660], ["M9", 58.960, 10.660], ["M9", 58.960, 12.660], ["M9", 58.960, 14.660], ["M9", 58.960, 16.660], ["M9", 58.960, 18.660], ["M9", 58.960, 20.660], ["M9", 58.960, 22.660], ["M9", 58.960, 24.660],
    ["M9", 71.460, 54.660], ["M9", 71.460, 56.660], ["M9", 71.460, 58.660], ["M9", 71.460, 60.660], ["M9", 71.460, 62.660], ["M9", 71.460, 64.660], ["M9", 71.460, 66.660], ["M9", 71.460, 68.660], ["M9", 71.460, 70.660], ["M9", 71.460, 72.660], ["M9", 71.460, 74.660], ["M9", 58.960, 54.660], ["M9", 58.960, 56.660], ["M9", 58.960, 58.660], ["M9", 58.960, 60.660], ["M9", 58.960, 62.660], ["M9", 58.960, 64.660], ["M9", 58.960, 66.660], ["M9", 58.960, 68.660], ["M9", 58.960, 70.660], ["M9", 58.960, 72.660], ["M9", 58.960, 74.660],
    ["M9", 71.460, 104.660], ["M9", 71.460, 106.660], ["M9", 71.460, 108.660], ["M9", 71.460, 110.660], ["M9", 71.460, 112.660], ["M9", 71.460, 114.660], ["M9", 71.460, 116.660], ["M9", 71.460, 118.660], ["M9", 71.460, 120.660], ["M9", 71.460, 122.660], ["M9", 71.460, 124.660], ["M9", 58.960, 104.660], ["M9", 58.960, 106.660], ["M9", 58.960, 108.660], ["M9", 58.960, 110.660], ["M9", 58.960, 112.660], ["M9", 58.960, 114.660], ["M9", 58.960, 116.660], ["M9", 58.960, 118.660], ["M9", 58.960, 120.660], ["M9", 58.960, 122.660], ["M9", 58.960, 124.660],
    ["M9", 121.460, 4.660], ["M9", 121.460, 6.660], ["M9", 121.460, 8.660], ["M9", 121.460, 10.660], ["M9", 121.460, 12.660], ["M9", 121.460, 14.660], ["M9", 121.460, 16.660], ["M9", 121.460, 18.660], ["M9", 121.460, 20.660], ["M9", 121.460, 22.660], ["M9", 121.460, 24.660], ["M9", 108.960, 4.660], ["M9", 108.960, 6.660], ["M9", 108.960, 8.660], ["M9", 108.960, 10.660], ["M9", 108.960, 12.660], ["M9", 108.960, 14.660], ["M9", 108.960, 16.660], ["M9", 108.960, 18.660], ["M9", 108.960, 20.660], ["M9", 108.960, 22.660], ["M9", 108.960, 24.660],
    ["M9", 121.460, 54.660], ["M9", 121.460, 56.660], ["M9", 121.460, 58.660], ["M9", 121.460, 60.660], ["M9", 121.460, 62.660], ["M9", 121.460, 64.660], ["M9", 121.460, 66.660], ["M9", 121.460, 68.660], ["M9", 121.460, 70.660], ["M9", 121.460, 72.660], ["M9", 121.460, 74.660], ["M9", 108.960, 54.660], ["M9", 108.960, 56.660], ["M9", 108.960, 58.660], ["M9", 108.960, 60.660], ["M9", 108.960, 62.660], ["M9", 108.960, 64.660], ["M9", 108.960, 66.660], ["M9", 108.960, 68.660], ["M9", 108.960, 70.660], ["M9", 108.960, 72.660], ["M9", 108.960, 74.660],
    ["M9", 121.460, 104.660], ["M9", 121.460, 106.660], ["M9", 121.460, 108.660], ["M9", 121.460, 110.660], ["M9", 121.460, 112.660], ["M9", 121.460, 114.660], ["M9", 121.460, 116.660], ["M9", 121.460, 118.660], ["M9", 121.460, 120.660], ["M9", 121.460, 122.660], ["M9", 121.460, 124.660], ["M9", 108.960, 104.660], ["M9", 108.960, 106.660], ["M9", 108.960, 108.660], ["M9", 108.960, 110.660], ["M9", 108.960, 112.660], ["M9", 108.960, 114.660], ["M9", 108.960, 116.660], ["M9", 108.960, 118.660], ["M9", 108.960, 120.660], ["M9", 108.960, 122.660], ["M9", 108.960, 124.660],
    ["M9", 171.460, 4.660], ["M9", 171.460, 6.660], ["M9", 171.460, 8.660], ["M9", 171.460, 10.660], ["M9", 171.460, 12.660], ["M9", 171.460, 14.660], ["M9", 171.460, 16.660], ["M9", 171.460, 18.660], ["M9", 171.460, 20.660], ["M9", 171.460, 22.660], ["M9", 171.460, 24.660], ["M9", 158.960, 4.660], ["M9", 158.960, 6.660], ["M9", 158.960, 8.660], ["M9", 158.960, 10.660], ["M9", 158.960, 12.660], ["M9", 158.960, 14.660], ["M9", 158.960, 16.660], ["M9", 158.960, 18.660], ["M9", 158.960, 20.660], ["M9", 158.960, 22.660], ["M9", 158.960, 24.660],
    ["M9", 171.460, 54.660], ["M9", 171.460, 56.660], ["M9", 171.460, 58.660], ["M9", 171.460, 60.660], ["M9", 171.460, 62.660], ["M9", 171.460, 64.660], ["M9", 171.460, 66.660], ["M9", 171.460, 68.660], ["M9", 171.460, 70.660], ["M9", 171.460, 72.660], ["M9", 171.460, 74.660], ["M9", 158.960, 54.660], ["M9", 158.960, 56.660], ["M9", 158.960, 58.660], ["M9", 158.960, 60.660], ["M9", 158.960, 62.660], ["M9", 158.960, 64.660], ["M9", 158.960, 66.660], ["M9", 158.960, 68.660], ["M9", 158.960, 70.660], ["M9", 158.960, 72.660], ["M9", 158.960, 74.660],
    ["M9", 171.460, 104.660], ["M9", 171.460, 106.660], ["M9", 171.460, 108.660], ["M9", 171.460, 110.660], ["M9", 171.460, 112.660], ["M9", 171.460, 114.660], ["M9", 171.460, 116.660], ["M9", 171.460, 118.660], ["M9", 171.460, 120.660], ["M9", 171.460, 122.660], ["M9", 171.460, 124.660], ["M9", 158.960, 104.660], ["M9", 158.960, 106.660], ["M9", 158.960, 108.660], ["M9", 158.960, 110.660], ["M9", 158.960, 112.660], ["M9", 158.960, 114.660], ["M9", 158.960, 116.660], ["M9", 158.960, 118.660], ["M9", 158.960, 120.660], ["M9", 158.960, 122.660], ["M9", 158.960, 124.660],
    ["M9", 208.960, 4.660], ["M9", 208.960, 6.660], ["M9", 208.960, 8.660], ["M9", 208.960, 10.660], ["M9", 208.960, 12.660], ["M9", 208.960, 14.660], ["M9", 208.960, 16.660], ["M9", 208.960, 18.660], ["M9", 208.960, 20.660], ["M9", 208.960, 22.660], ["M9", 208.960, 24.660],
    ["M9", 208.960, 54.660], ["M9", 208.960, 56.660], ["M9", 208.960, 58.660], ["M9", 208.960, 60.660], ["M9", 208.960, 62.660], ["M9", 208.960, 64.660], ["M9", 208.960, 66.660], ["M9", 208.960, 68.660], ["M9", 208.960, 70.660], ["M9", 208.960, 72.660], ["M9", 208.960, 74.660],
    ["M9", 208.960, 104.660], ["M9", 208.960, 106.660], ["M9", 208.960, 108.660], ["M9", 208.960, 110.660], ["M9", 208.960, 112.660], ["M9", 208.960, 114.660], ["M9", 208.960, 116.660], ["M9", 208.960, 118.660], ["M9", 208.960, 120.660], ["M9", 208.960, 122.660], ["M9", 208.960, 124.660],
]
sources.VSS = [
    ["M9", 43.660, 29.660], ["M9", 43.660, 31.660], ["M9", 43.660, 33.660], ["M9", 43.660, 35.660], ["M9", 43.660, 37.660], ["M9", 43.660, 39.660], ["M9", 43.660, 41.660], ["M9", 43.660, 43.660], ["M9", 43.660, 45.660], ["M9", 43.660, 47.660], ["M9", 43.660, 49.660], ["M9", 31.160, 29.660], ["M9", 31.160, 31.660], ["M9", 31.160, 33.660], ["M9", 31.160, 35.660], ["M9", 31.160, 37.660], ["M9", 31.160, 39.660], ["M9", 31.160, 41.660], ["M9", 31.160, 43.660], ["M9", 31.160, 45.660], ["M9", 31.160, 47.660], ["M9", 31.160, 49.660],
    ["M9", 43.660, 79.660], ["M9", 43.660, 81.660], ["M9", 43.660, 83.660], ["M9", 43.660, 85.660], ["M9", 43.660, 87.660], ["M9", 43.660, 89.660], ["M9", 43.660, 91.660], ["M9", 43.660, 93.660], ["M9", 43.660, 95.660], ["M9", 43.660, 97.660], ["M9", 43.660, 99.660], ["M9", 31.160, 79.660], ["M9", 31.160, 81.660], ["M9", 31.160, 83.660], ["M9", 31.160, 85.660], ["M9", 31.160, 87.660], ["M9", 31.160, 89.660], ["M9", 31.160, 91.660], ["M9", 31.160, 93.660], ["M9", 31.160, 95.660], ["M9", 31.160, 97.660], ["M9", 31.160, 99.660],
    ["M9", 43.660, 129.660], ["M9", 43.660, 131.660], ["M9", 43.660, 133.660], ["M9", 43.660, 135.660], ["M9", 43.660, 137.660], ["M9", 43.660, 139.660], ["M9", 43.660, 141.660], ["M9", 43.660, 143.660], ["M9", 43.660, 145.660], ["M9", 43.660, 147.660], ["M9", 43.660, 149.660], ["M9", 31.160, 129.660], ["M9", 31.160, 131.660], ["M9", 31.160, 133.660], ["M9", 31.160, 135.660], ["M9", 31.160, 137.660], ["M9", 31.160, 139.660], ["M9", 31.160, 141.660], ["M9", 31.160, 143.660], ["M9", 31.160, 145.660], ["M9", 31.160, 147.660], ["M9", 31.160, 149.660],
    ["M9", 93.660, 29.660], ["M9", 93.660, 31.660], ["M9", 93.660, 33.660], ["M9", 93.660, 35.660], ["M9", 93.660, 37.660], ["M9", 93.660, 39.660], ["M9", 93.660, 41.660], ["M9", 93.660, 43.660], ["M9", 93.660, 45.660], ["M9", 93.660, 47.660], ["M9", 93.660, 49.660], ["M9", 81.160, 29.660], ["M9", 81.160, 31.660], ["M9", 81.160, 33.660], ["M9", 81.160, 35.660], ["M9", 81.160, 37.660], ["M9", 81.160, 39.660], ["M9", 81.160, 41.660], ["M9", 81.160, 43.660], ["M9", 81.160, 45.660], ["M9", 81.160, 47.660], ["M9", 81.160, 49.660],
    ["M9", 93.660, 79.660], ["M9", 93.660, 81.660], ["M9", 93.660, 83.660], ["M9", 93.660, 85.660], ["M9", 93.660, 87.660], ["M9", 93.660, 89.660], ["M9", 93.660, 91.660], ["M9", 93.660, 93.660], ["M9", 93.660, 95.660], ["M9", 93.660, 97.660], ["M9", 93.660, 99.660], ["M9", 81.160, 79.660], ["M9", 81.160, 81.660], ["M9", 81.160, 83.660], ["M9", 81.160, 85.660], ["M9", 81.160, 87.660], ["M9", 81.160, 89.660], ["M9", 81.160, 91.660], ["M9", 81.160, 93.660], ["M9", 81.160, 95.660], ["M9", 81.160, 97.660], ["M9", 81.160, 99.660],
    ["M9", 93.660, 129.660], ["M9", 93.660, 131.660], ["M9", 93.660, 133.660], ["M9", 93.660, 135.660], ["M9", 93.660, 137.660], ["M9", 93.660, 139.660], ["M9", 93.660, 141.660], ["M9", 93.660, 143.660], ["M9", 93.660, 145.660], ["M9", 93.660, 147.660], ["M9", 93.660, 149.660], ["M9", 81.160, 129.660], ["M9", 81.160, 131.660], ["M9", 81.160, 133.660], ["M9", 81.160, 135.660], ["M9", 81.160, 137.660], ["M9", 81.160, 139.660], ["M9", 81.160, 141.660], ["M9", 81.160, 143.660], ["M9", 81.160, 145.660], ["M9", 81.160, 147.660], ["M9", 81.160, 149.660],
    ["M9", 143.660, 29.660], ["M9", 143.660, 31.660], ["M9", 143.660, 33.660], ["M9", 143.660, 35.660], ["M9", 143.660, 37.660], ["M9", 143.660, 39.660], ["M9", 143.660, 41.660], ["M9", 143.660, 43.660], ["M9", 143.660, 45.660], ["M9", 143.660, 47.660], ["M9", 143.660, 49.660], ["M9", 131.160, 29.660], ["M9", 131.160, 31.660], ["M9", 131.160, 33.660], ["M9", 131.160, 35.660], ["M9", 131.160, 37.660], ["M9", 131.160, 39.660], ["M9", 131.160, 41.660], ["M9", 131.160, 43.660], ["M9", 131.160, 45.660], ["M9", 131.160, 47.660], ["M9", 131.160, 49.660],
    ["M9", 143.660, 79.660], ["M9", 143.660, 81.660], ["M9", 143.660, 83.660], ["M9", 143.660, 85.660], ["M9", 143.660, 87.660], ["M9", 143.660, 89.660], ["M9", 143.660, 91.660], ["M9", 143.660, 93.660], ["M9", 143.660, 95.660], ["M9", 143.660, 97.660], ["M9", 143.660, 99.660], ["M9", 131.160, 79.660], ["M9", 131.160, 81.660], ["M9", 131.160, 83.660], ["M9", 131.160, 85.660], ["M9", 131.160, 87.660], ["M9", 131.160, 89.660], ["M9", 131.160, 91.660], ["M9", 131.160, 93.660], ["M9", 131.160, 95.660], ["M9", 131.160, 97.660], ["M9", 131.160, 99.660],
    ["M9", 143.660, 129.660], ["M9", 143.660, 131.660], ["M9", 143.660, 133.660], ["M9", 143.660, 135.660], ["M9", 143.660, 137.660], ["M9", 143.660, 139.660], ["M9", 143.660, 141.660], ["M9", 143.660, 143.660], ["M9", 143.660, 145.660], ["M9", 143.660, 147.660], ["M9", 143.660, 149.660], ["M9", 131.160, 129.660], ["M9", 131.160, 131.660], ["M9", 131.160, 133.660], ["M9", 131.160, 135.660], ["M9", 131.160, 137.660], ["M9", 131.160, 139.660], ["M9", 131.160, 141.660], ["M9", 131.160, 143.660], ["M9", 131.160, 145.660], ["M9", 131.160, 147.660], ["M9", 131.160, 149.660],
    ["M9", 193.660, 29.660], ["M9", 193.660, 31.660], ["M9", 193.660, 33.660], ["M9", 193.660, 35.660], ["M9", 193.660, 37.660], ["M9", 193.660, 39.660], ["M9", 193.660, 41.660], ["M9", 193.660, 43.660], ["M9", 193.660, 45.660], ["M9", 193.660, 47.660], ["M9", 193.660, 49.660], ["M9", 181.160, 29.660], ["M9", 181.160, 31.660], ["M9", 181.160, 33.660], ["M9", 181.160, 35.660], ["M9", 181.160, 37.660], ["M9", 181.160, 39.660], ["M9", 181.160, 41.660], ["M9", 181.160, 43.660], ["M9", 181.160, 45.660], ["M9", 181.160, 47.660], ["M9", 181.160, 49.660],
    ["M9", 193.660, 79.660], ["M9", 193.660, 81.660], ["M9", 193.660, 83.660], ["M9", 193.660, 85.660], ["M9", 193.660, 87.660], ["M9", 193.660, 89.660], ["M9", 193.660, 91.660], ["M9", 193.660, 93.660], ["M9", 193.660, 95.660], ["M9", 193.660, 97.660], ["M9", 193.660, 99.660], ["M9", 181.160, 79.660], ["M9", 181.160, 81.660], ["M9", 181.160, 83.660], ["M9", 181.160, 85.660], ["M9", 181.160, 87.660], ["M9", 181.160, 89.660], ["M9", 181.160, 91.660], ["M9", 181.160, 93.660], ["M9", 181.160, 95.660], ["M9", 181.160, 97.660], ["M9", 181.160, 99.660],
    ["M9", 193.660, 129.660], ["M9", 193.660, 131.660], ["M9", 193.660, 133.660], ["M9", 193.660, 135.660], ["M9", 193.660, 137.660], ["M9", 193.660, 139.660], ["M9", 193.660, 141.660], ["M9", 193.660, 143.660], ["M9", 193.660, 145.660], ["M9", 193.660, 147.660], ["M9", 193.660, 149.660], ["M9", 181.160, 129.660], ["M9", 181.160, 131.660], ["M9", 181.160, 133.660], ["M9", 181.160, 135.660], ["M9", 181.160, 137.660], ["M9", 181.160, 139.660], ["M9", 181.160, 141.660], ["M9", 181.160, 143.660], ["M9", 181.160, 145.660], ["M9", 181.160, 147.660], ["M9", 181.160, 149.660],
]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x28 = 0.5
from_ns = "window_start_ns"
to_ns = "window_end_ns"
