include = "signoff/ballarat.limits.toml"
# The kit's extra DRC rules, which the whole sign-off of a design of over 10,000 cells leaves out, on
# the change's layout. make signoff-extra runs it with --only drc after make signoff,
# never beside the whole sign-off, whose memory it would take. Each deck may run 180 minutes times
# patience. The front-end part (179 rules, flat on one thread) has not ended in any run (1 h 55 min and
# over 3 h 20 min, runs 035 and 034), so its run is given a time-out that ends inside a session of 8 h
# that must land within 6 h: the GDS build (about 14 min), the database step (about 19 min), the
# front-end deck in the first four decks from there, 261 min for it (patience 1.45), and 40 min to record
# and land the verdict, started first in the session.
name = "ballarat-eco-extra"
design = "build/eco/design.json"
patience = 1.45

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
