include = ["signoff/resampler.limits.toml", "signoff/resampler_feed.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/resampler/synth/resampler.v"
def = "build/resampler/final.def"
gds = "build/resampler/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/resampler.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/resampler.sdc"]
vars = { mode = "shift" }

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

[[macro]]
name = "resampler_tile"
lef = "build/resampler_tile/resampler_tile.lef"
gds = "build/resampler_tile/final.gds"
lib = { slow = "build/resampler_tile/resampler_tile_slow.lib", fast = "build/resampler_tile/resampler_tile_fast.lib", typical = "build/resampler_tile/resampler_tile_typical.lib" }

# Hand-off views, committed for integration and held to the ones that make handoff builds
[[rebuilt]]
committed = "handoff/resampler/*.lef"
built = "build/handoff/resampler/*.lef"

[[rebuilt]]
committed = "handoff/resampler/*.lib"
built = "build/handoff/resampler/*.lib"

[[rebuilt]]
committed = "handoff/resampler/*.sdc"
built = "build/handoff/resampler/*.sdc"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, the chains are stitched after placement, and the inferred clock gates take test_mode on their test enable in the layout"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]", "ahb_hresp"]
reason = "no register has read-data bits 24, 25, 27, 29 and 31 but the ID value, which has zeros there, and the slave answers every transfer with OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the registers are word-aligned and take word transfers alone (HSIZE), every transfer completes alone, so burst type and protection do not matter, HTRANS[1] tells an active transfer from an idle or busy one, and no writable register is wider than 24 bits"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "functional mode holds scan_en low, so the tiles' scan inputs reach only SI pins of scan flops that take D, and capture nothing; the functional constraints drop the setup of these paths, and make scan-input-proof shows the structure in both final netlists"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_register_sender.request", "u_control.u_register_receiver.acknowledge", "u_control.u_status_sender.request", "u_control.u_status_receiver.acknowledge"]
reason = "four-phase handshake: each request and acknowledge enters a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_control.u_core_reset_sync.meta"]
modes = ["func"]
reason = "the asynchronous core reset pin enters the core's two-flop reset synchronizer, for its assertion and its release"

[[crossing]]
scheme = "reset"
from = ["u_control.fabric_running", "u_control.u_core_reset_sync.q"]
modes = ["func"]
reason = "each domain's reset reaches the other through a two-flop synchronizer, which holds that domain's half of both handshakes in reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_register_sender.held_data", "u_control.u_status_sender.held_data"]
to = ["u_control.u_register_receiver.data", "u_control.u_status_receiver.data"]
reason = "held data of the handshakes: loaded only while the handshake is idle, and captured when the synchronized request arrives"
