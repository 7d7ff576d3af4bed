include = "signoff/ballarat.limits.toml"
# The kit's extra DRC rules, which the whole sign-off of a design of over 10,000 cells leaves out, on
# release 1.3's layout. make signoff-1.3-extra runs it with --only drc,
# never beside the whole sign-off, whose memory it would take. Each deck may run 180 minutes times
# patience. The front-end part (179 rules, flat on one thread) has not ended in any run: it ran 1 h 55 min
# and over 3 h 20 min without a result (runs 035 and 034), so patience stays 4 (12 h), above every time
# measured.
name = "ballarat-extra"
design = "design.json"
patience = 4

[files]
synth = "build/ballarat/synth.v"
def = "build/ballarat/final.def"
gds = "build/ballarat/final.gds"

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
