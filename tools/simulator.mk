# SIMULATOR
# Timing checks and specify paths are off, so the kit's cell models run as pure logic from unknown.
# $(call four_state_sim,FILE_LIST,TOP,LOG)
four_state_sim = poppy sim -f $(1) --top $(2) -nospecify --seed 1 --threads 3 --build-threads 3 > $(3) 2>&1
