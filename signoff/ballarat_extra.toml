include = "signoff/ballarat.limits.toml"
# The kit's extra DRC rules, which the whole sign-off of a design of over 10,000 cells leaves out, on the
# layout that make builds. make signoff-extra runs it with --only drc after make signoff, never beside the
# whole sign-off, whose memory it would take. Each deck may run 180 minutes times patience. On release 1.4's
# die, without row cuts, the longest part (the front-end part, 179 rules flat on one thread) ended clean
# after 218 min and the next (extra4) after 104 min (run 038); patience 1.5 (270 min) holds both.
name = "ballarat-extra"
design = "design.json"
patience = 1.5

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
