# Release 1.1: programmable trap decay, as a functional ECO on release 1.0's routed database
include = "signoff/raffia_dpd.limits.toml"
design = "eco/design.json"

# the equivalence of the untouched interpolators, which the patched synthesis built anew, stopped
# after about 11 minutes with the default time-outs and needed 2,558 s with patience = 4, so the
# time-outs are doubled again
patience = 8

[files]
synth = "build/trap_decay/synth/raffia_dpd.v"
def = "build/flow/results/asap7/raffia_dpd/trap_decay/6_final.def"
gds = "build/flow/results/asap7/raffia_dpd/trap_decay/6_final.gds"

# sign-off modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/raffia_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raffia_dpd_shift.sdc"]

# kit macro with the project's own model (the kit's has other pins)
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# the bench's scan shift run, outside the twelve runs that a bench may hold; make shift-runs runs it
# with the design's assertions on
[[extra_bench]]
top = "raffia_dpd_tb"
files = ["build/trap_decay/src/tb/raffia_dpd_tb.sv"]
plusargs = ["+test=scan_shift +seed=1", "+test=scan_shift +seed=2"]

# scan is stitched in layout, and the ECO's new flops join the chains of their clocks
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the ECO's flops are stitched into existing chains"

# scan shift: every port is driven and sampled by the tester on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

# scan ports in the functional mode, on clk_dpd like the sample ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# inputs that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned and bits 1:0 are ignored; no register has a field in write data bits 31:24"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req", "u_config_sync.commit_ack"]
reason = "commit request and acknowledge are toggles, each taken through two flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.committed_loaded", "u_apb_regs.committed_bank", "u_apb_regs.committed_sample_lag", "u_apb_regs.committed_mag_lag",
        "u_apb_regs.committed_decay_select"]
to = ["u_config_sync.cfg_loaded", "u_config_sync.cfg_bank", "u_config_sync.cfg_sample_lag", "u_config_sync.cfg_mag_lag",
      "u_config_sync.cfg_decay_select"]
reason = "the committed word, the decay shift included, is held while a commit is pending and loaded on the synchronized request toggle; the decay shift crosses one-hot, decoded in the pclk domain"

[[crossing]]
scheme = "reset"
from = ["rst_dpd_n", "presetn"]
to = ["u_rst_dpd_sync.u_sync.first_stage", "u_prst_sync.u_sync.first_stage", "u_config_sync.u_cfg_rst_sync.u_sync.first_stage"]
reason = "reset pins are asynchronous and each reaches only the first stage of a two-flop synchronizer"

# the layout starts from release 1.0's routed database (after its timing ECO)
[frozen]
start = "build/flow/results/asap7/raffia_dpd/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# removed cells and new flops of the ECO, written by eco/frozen_exceptions.py from the two DEFs
except = [
  "u_apb_regs.committed_decay_select[0]$_DFF_P_", "u_apb_regs.committed_decay_select[1]$_DFF_P_", "u_apb_regs.committed_decay_select[2]$_DFF_P_", "u_apb_regs.committed_decay_select[3]$_DFF_P_", "u_apb_regs.committed_decay_select[4]$_DFF_P_", "u_apb_regs.committed_decay_select[5]$_DFF_P_",
  "u_apb_regs.committed_decay_select[6]$_DFF_P_", "u_apb_regs.committed_decay_select[7]$_DFF_P_", "u_apb_regs.shadow_decay_shift[0]$_DFFE_PP_", "u_apb_regs.shadow_decay_shift[1]$_DFFE_PP_", "u_apb_regs.shadow_decay_shift[2]$_DFFE_PP_", "u_apb_regs.shadow_decay_shift[3]$_DFFE_PP_",
  "u_config_sync.cfg_decay_select[0]$_DFF_P_", "u_config_sync.cfg_decay_select[1]$_DFF_P_", "u_config_sync.cfg_decay_select[2]$_DFF_P_", "u_config_sync.cfg_decay_select[3]$_DFF_P_", "u_config_sync.cfg_decay_select[4]$_DFF_P_", "u_config_sync.cfg_decay_select[5]$_DFF_P_",
  "u_config_sync.cfg_decay_select[6]$_DFF_P_", "u_config_sync.cfg_decay_select[7]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[10]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[11]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[12]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[13]$_DFF_P_",
  "u_datapath.u_trap_state.trap_state_copy[14]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[15]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[16]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[17]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[18]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[19]$_DFF_P_",
  "u_datapath.u_trap_state.trap_state_copy[20]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[21]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[22]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[23]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[24]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[25]$_DFF_P_",
  "u_datapath.u_trap_state.trap_state_copy[6]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[7]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[8]$_DFF_P_", "u_datapath.u_trap_state.trap_state_copy[9]$_DFF_P_",
  "_41586_", "_41587_", "_41613_", "_41628_", "_41629_", "_41630_",
  "_41631_", "_41632_", "_41633_", "_41634_", "_41635_", "_41636_",
  "_41638_", "_41639_", "_41640_", "_41644_", "_41645_", "_41646_",
  "_60059_", "_60060_", "_60061_", "_60062_", "_60063_", "_60064_",
  "_60065_", "_60066_", "_60067_", "_60068_", "_60069_", "_60070_",
  "_60071_", "_60072_", "_60073_", "_60074_", "_60076_", "_60079_",
  "_60080_", "_60081_", "_60083_", "_60084_", "_60085_", "_60086_",
  "_60087_", "_60088_", "_60089_", "_60090_", "_60091_", "_60092_",
  "_60093_", "_60094_", "_60095_", "_60096_", "_60097_", "_60098_",
  "_60099_", "_60100_", "_60101_", "_60102_", "_60103_", "_60104_",
  "_60105_", "_60106_", "_60107_", "_60108_", "_60109_", "_60110_",
  "_60111_", "_60112_", "_60113_", "_60114_", "_60115_", "_60116_",
  "_60119_", "_60120_", "_60121_", "_60122_", "_60123_", "_60124_",
  "_60125_", "_60126_", "_60127_", "_60128_", "_60129_", "_60130_",
  "_60131_", "_60132_", "_60133_", "_60134_", "_60135_", "_60136_",
  "_60137_", "_60138_", "_60139_", "_60140_", "_60141_", "_60142_",
  "_60143_", "_60144_", "_60145_", "_60146_", "_60147_", "_60148_",
  "_60149_", "_60150_", "_60151_", "_60152_", "_60153_", "_60154_",
  "_60155_", "_60156_", "_60157_", "_60158_", "_60159_", "_60160_",
  "_60161_", "_60162_", "_60163_", "_60164_", "_60165_", "_60166_",
  "_60167_", "_60168_", "_60169_", "_60170_", "_60171_", "_60172_",
  "_60173_", "_60174_", "_60175_", "_60176_", "_60177_", "_60178_",
  "_60179_", "_60180_", "_60181_", "_60182_", "_60183_", "_60184_",
  "_60185_", "_60186_", "_60187_", "_60188_", "_60189_", "_60190_",
  "_60191_", "_60192_", "_60193_", "_60194_", "_60195_", "_60196_",
  "_60197_", "_60198_", "_60199_", "_60200_", "_60201_", "_70462_",
  "_70463_", "_70464_", "_70465_", "_70466_", "_70467_", "_70468_",
  "_70469_", "_70470_", "_70471_", "_70472_", "_70473_", "_70474_",
  "_70475_", "hold4768", "rebuffer2787", "rebuffer848", "rebuffer870", "remap4274",
  "remap4275", "remap4276", "remap4290", "remap4291", "remap4292",
]
# end of the ECO's removed cells and new flops
reason = "ports, pin shapes, pin order and outline are those of release 1.0, and no start cell may move. The netlist, its logic and the base layers change by design, so they are not kept. The exceptions are the gates of the replaced cones, which the ECO removes once nothing reads them, and the 40 new flops, each a new sink on an existing leaf of the clock tree"

# planted faults of the change, each a patch that make applies after release 1.1's own
[[fault]]
patch = "tests/faults/trap_decay/shift_at_trap_write.patch"
build = "make trap-decay-sources"
fails = "bench:run/test=commit"

[[fault]]
patch = "tests/faults/trap_decay/decay_stuck_at_10.patch"
build = "make trap-decay-sources"
fails = "bench:run/test=trap"

[[fault]]
patch = "tests/faults/trap_decay/trap_write_ungated.patch"
build = "make trap-decay-sources"
fails = "bench:run/test=apb"

# the ECO's size, from the synthesized difference of the patch (release 1.1 record): 393 cone cells
# and 40 new flops, 175 start cells left without a load, and 617 nets whose pins change
[[goal]]
figure = "cells_added"
max = 476

[[goal]]
figure = "cells_removed"
max = 193

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1234
