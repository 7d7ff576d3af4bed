include = "signoff/ballarat.limits.toml"
# The kit's extra DRC rules, which the whole sign-off of a design of over 10,000 cells leaves out, on
# the change's layout. make signoff-extra runs it with --only drc after make signoff,
# never beside the whole sign-off, whose memory it would take. Each deck may run 180 minutes times
# patience. In run 038, started first in a session with patience 1.45, the front-end part (179 rules, flat
# on one thread) ended clean after 218 min on a shared machine; patience 1.5 (270 min) is set from that time
# with a quarter to spare, and still ends inside a session that must land within 6 h.
name = "ballarat-eco-extra"
design = "build/eco/design.json"
patience = 1.5

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "bondpad_70x70"
lib = "flow/views/bondpad_70x70.lib"
model = ["flow/views/bondpad_70x70.v"]
