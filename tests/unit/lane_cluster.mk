UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
UNIT_TARGETS += unit-lane_cluster

LANE_CLUSTER_BUILD := $(UNIT_BUILD)/lane_cluster
LANE_CLUSTER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANE_CLUSTER_MODELS := \
  $(LANE_CLUSTER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $(LANE_CLUSTER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(LANE_CLUSTER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(LANE_CLUSTER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LANE_CLUSTER_RTL := rtl/nlms_lane.sv rtl/bus_station.sv rtl/sram_sp_2048x64.sv rtl/clock_gate.sv

# Vectors are regenerated and compared with the committed ones, each lane
# runs the bench, a copy with the tap write one cycle late must trip the
# error loop assertion, and LANES other than 2 must stop elaboration.
.PHONY: unit-lane_cluster
unit-lane_cluster:
	rm -rf $(LANE_CLUSTER_BUILD)
	mkdir -p $(LANE_CLUSTER_BUILD)
	python3 tests/cases/lane_cluster/generate.py $(LANE_CLUSTER_BUILD)/cases
	for name in pairs taps_initial taps_final; do \
	  cmp $(LANE_CLUSTER_BUILD)/cases/$$name.hex tests/cases/lane_cluster/$$name.hex || exit 1; \
	done
	for lane in 0 1; do \
	  $(UNIT_VERILATOR) -DFUNCTIONAL --top-module lane_cluster_tb -GLANE=$$lane \
	    --Mdir $(LANE_CLUSTER_BUILD)/lane$$lane -o sim $(LANE_CLUSTER_MODELS) \
	    rtl/lane_cluster.sv $(LANE_CLUSTER_RTL) tests/unit/lane_cluster_tb.sv \
	    > $(LANE_CLUSTER_BUILD)/build_lane$$lane.log 2>&1 || { tail -20 $(LANE_CLUSTER_BUILD)/build_lane$$lane.log; exit 1; }; \
	  $(LANE_CLUSTER_BUILD)/lane$$lane/sim +cases=tests/cases/lane_cluster | tee $(LANE_CLUSTER_BUILD)/lane$$lane.log; \
	  grep -v '^- ' $(LANE_CLUSTER_BUILD)/lane$$lane.log | tail -1 | grep -qx 'BENCH PASS' || exit 1; \
	done
	sed -e 's/operation\[5\]\.valid && operation\[5\]\.update/operation[6].valid \&\& operation[6].update/' \
	  -e 's/operation\[5\]\.stream == 2/operation[6].stream == 2/' \
	  -e 's/{operation\[5\]\.pair, operation\[5\]\.tap}/{operation[6].pair, operation[6].tap}/' \
	  rtl/lane_cluster.sv > $(LANE_CLUSTER_BUILD)/late_write_lane_cluster.sv
	test $$(diff rtl/lane_cluster.sv $(LANE_CLUSTER_BUILD)/late_write_lane_cluster.sv | grep -c '^>') -eq 2
	$(UNIT_VERILATOR) -DFUNCTIONAL --top-module lane_cluster_tb --Mdir $(LANE_CLUSTER_BUILD)/late_write -o sim \
	  $(LANE_CLUSTER_MODELS) $(LANE_CLUSTER_BUILD)/late_write_lane_cluster.sv $(LANE_CLUSTER_RTL) \
	  tests/unit/lane_cluster_tb.sv > $(LANE_CLUSTER_BUILD)/build_late_write.log 2>&1
	! $(LANE_CLUSTER_BUILD)/late_write/sim +cases=tests/cases/lane_cluster > $(LANE_CLUSTER_BUILD)/late_write.log 2>&1
	grep -m 1 'error loop of stream' $(LANE_CLUSTER_BUILD)/late_write.log
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module lane_cluster -GLANES=2 \
	  $(LANE_CLUSTER_MODELS) rtl/lane_cluster.sv $(LANE_CLUSTER_RTL) > $(LANE_CLUSTER_BUILD)/lanes_2.log 2>&1
	for lanes in 1 3; do \
	  ! verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module lane_cluster -GLANES=$$lanes \
	    $(LANE_CLUSTER_MODELS) rtl/lane_cluster.sv $(LANE_CLUSTER_RTL) > $(LANE_CLUSTER_BUILD)/lanes_$$lanes.log 2>&1 || exit 1; \
	  grep -m 1 'lane_cluster_' $(LANE_CLUSTER_BUILD)/lanes_$$lanes.log || exit 1; \
	done
	@echo "unit-lane_cluster: lanes 0 and 1 pass, late write trips the loop assertion, LANES 1 and 3 rejected"
