# Device flow: synthesis, pack check, place and route on four seeds, bitstream

SHELL_BUILD  = $(BUILD)/shell
TOP_JSON     = $(SHELL_BUILD)/tc_fpga_top.json
LPF          = constraints/tc_fpga_top.lpf
DEVICE_FLAGS = --85k --package CABGA756 --speed 8
RTL_SYNTH    = $(RTL_COMMON) $(RTL_ECP5) $(RTL_CHIP) $(RTL_FPGA)

# Primitive declarations come from the installed yosys, with their parameters
YOSYS_DATDIR = $(shell yosys-config --datdir)
SLANG_FLAGS  = --keep-hierarchy
READ_SOURCES = read_slang $(SLANG_FLAGS) -v $(YOSYS_DATDIR)/ecp5/cells_bb.v --top tc_fpga_top

# The committed seed must close; the others are run beside it for comparison
PNR_SEED        = 1
PNR_OTHER_SEEDS = 2 3 4
PNR_SEEDS       = $(PNR_SEED) $(PNR_OTHER_SEEDS)

.PHONY: synth pack pack-self-test check-constraints lpf pnr pnr-seeds units report bitstream \
        floorplan check-regions region-self-test

# Constraints
lpf:
	$(PYTHON) flow/gen_lpf.py

check-constraints:
	$(PYTHON) flow/gen_lpf.py --check
	$(PYTHON) flow/region_check.py geometry

# Synthesis
synth: $(TOP_JSON)

# Stages rerun when the content of their inputs changes, not their dates
.PHONY: FORCE
FORCE:

$(SHELL_BUILD)/synth.stamp: FORCE
	$(PYTHON) flow/stamp.py $@ $(RTL_SYNTH) flow/synth.ys

# The region table, the clock table (a link's clock names its flip-flops) and the script
# generator are placement inputs, so an edited region places again
REGION_TABLE = constraints/regions.csv
RAM_SITE_TABLE = constraints/ram_sites.csv
CLOCK_TABLE  = constraints/clock_table.csv
PRE_PLACE    = $(SHELL_BUILD)/pre_place.py
PRE_ROUTE    = $(SHELL_BUILD)/pre_route.py

$(SHELL_BUILD)/pnr.stamp: FORCE
	$(PYTHON) flow/stamp.py $@ $(LPF) flow/flow.mk $(REGION_TABLE) $(RAM_SITE_TABLE) $(CLOCK_TABLE) flow/regions.py

$(PRE_PLACE): $(SHELL_BUILD)/pnr.stamp
	$(PYTHON) flow/regions.py script $@

$(TOP_JSON): $(SHELL_BUILD)/synth.stamp
	mkdir -p $(SHELL_BUILD)
	cd $(SHELL_BUILD) && yosys -q -l synth.log \
	  -p "$(READ_SOURCES) $(addprefix $(CURDIR)/,$(RTL_SYNTH)); \
	      script $(CURDIR)/flow/synth.ys; write_json $(notdir $@)"
	@! grep -n "ABC: execution of command.*failed" $(SHELL_BUILD)/synth.log \
	  || { rm -f $@; echo "synthesis: ABC failed"; exit 1; }

# Link input delay controls: the trainer drives LOADN, MOVE and DIRECTION, so each must be
# routed from logic (held is for a netlist that ties LOADN low)
LINK_DELAY_CONTROLS = routed

# Pack only, for CI
pack: check-constraints $(TOP_JSON)
	rm -f $(SHELL_BUILD)/packed.json
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(TOP_JSON) --lpf $(LPF) --pack-only \
	  --write $(SHELL_BUILD)/packed.json \
	  -l $(SHELL_BUILD)/pack.log > /dev/null 2>&1; echo $$? > $(SHELL_BUILD)/pack.exit_code
	$(PYTHON) flow/report.py pack --delay-controls $(LINK_DELAY_CONTROLS) $(SHELL_BUILD)
	$(MAKE) --no-print-directory check-regions region-self-test

# Pack check on netlists with the flops of one SDRAM pin left unmarked, which nextpnr leaves
# in the fabric and the check must report at that pin. It stays out of CI so that it never
# synthesizes beside the pack check, which runs a quicker self-test on edited copies of its
# own packed netlist.
SELF_TEST_BUILD = $(SHELL_BUILD)/self_test
SELF_TEST_PINS  = sdram_dq[5] sdram_a[7]

pack-self-test: $(TOP_JSON)
	status=0; \
	for pin in $(foreach pin,$(SELF_TEST_PINS),'$(pin)'); do \
	  out=$(SELF_TEST_BUILD)/$$(echo "$$pin" | tr '[' '_' | tr -d ']'); \
	  mkdir -p $$out; rm -f $$out/tc_fpga_top.json $$out/packed.json; \
	  $(PYTHON) flow/report.py unmark --pin "$$pin" $(TOP_JSON) $$out/tc_fpga_top.json; \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --json $$out/tc_fpga_top.json --lpf $(LPF) --pack-only \
	    --write $$out/packed.json -l $$out/pack.log > /dev/null 2>&1; \
	  echo $$? > $$out/pack.exit_code; \
	  $(PYTHON) flow/report.py pack-self-test --pin "$$pin" $$out || status=1; \
	done; \
	exit $$status

# Place and route, one seed (make pnr SEED=3)
SEED ?= $(PNR_SEED)

pnr: $(SHELL_BUILD)/seed$(SEED)/report.json

# Placement has a time limit, because the static legaliser never gives up on a cluster
# that no location satisfies. It takes 10 to 12 minutes with four seeds side by side. A run
# stopped by the limit leaves exit code 143 and no report, and every report fails it. The
# scripts print their region counts, the clusters that stop them or the limit to nextpnr.out.
PNR_PLACE_LIMIT = 1800

$(SHELL_BUILD)/seed%/report.json: $(TOP_JSON) $(SHELL_BUILD)/pnr.stamp $(PRE_PLACE)
	mkdir -p $(SHELL_BUILD)/seed$*
	rm -f $@ $(addprefix $(SHELL_BUILD)/seed$*/,routed.json tc_fpga_top.config exit_code)
	PLACE_TIME_LIMIT=$(PNR_PLACE_LIMIT) nextpnr-ecp5 $(DEVICE_FLAGS) --json $(TOP_JSON) \
	  --lpf $(LPF) --placer static --pre-place $(PRE_PLACE) --pre-route $(PRE_ROUTE) \
	  --threads 1 --seed $* --report $@.tmp \
	  --textcfg $(SHELL_BUILD)/seed$*/tc_fpga_top.config \
	  --write $(SHELL_BUILD)/seed$*/routed.json \
	  -l $(SHELL_BUILD)/seed$*/nextpnr.log > $(SHELL_BUILD)/seed$*/nextpnr.out 2>&1; \
	  echo $$? > $(SHELL_BUILD)/seed$*/exit_code
	mv $@.tmp $@

# All four seeds side by side, one core each
pnr-seeds:
	$(MAKE) -j4 -k $(foreach s,$(PNR_SEEDS),$(SHELL_BUILD)/seed$(s)/report.json)

# Utilization per unit, from a run that keeps the hierarchy
units: $(SHELL_BUILD)/units.json

$(SHELL_BUILD)/units.stamp: FORCE
	$(PYTHON) flow/stamp.py $@ $(RTL_SYNTH) flow/synth_units.ys

$(SHELL_BUILD)/units.json: $(SHELL_BUILD)/units.stamp
	mkdir -p $(SHELL_BUILD)
	cd $(SHELL_BUILD) && yosys -q -l synth_units.log \
	  -p "$(READ_SOURCES) $(addprefix $(CURDIR)/,$(RTL_SYNTH)); \
	      script $(CURDIR)/flow/synth_units.ys; tee -q -o $(notdir $@) stat -json -top tc_fpga_top"
	@! grep -n "ABC: execution of command.*failed" $(SHELL_BUILD)/synth_units.log \
	  || { rm -f $@; echo "synthesis per unit: ABC failed"; exit 1; }

# Every report runs even when an earlier one fails
report:
	status=0; \
	$(PYTHON) flow/report.py run --delay-controls $(LINK_DELAY_CONTROLS) \
	  --units $(SHELL_BUILD)/units.json $(foreach s,$(PNR_SEEDS),$(SHELL_BUILD)/seed$(s)) \
	  || status=1; \
	$(PYTHON) flow/region_check.py routed $(foreach s,$(PNR_SEEDS),$(SHELL_BUILD)/seed$(s)) \
	  || status=1; \
	$(PYTHON) flow/crossing_check.py routed $(foreach s,$(PNR_SEEDS),$(SHELL_BUILD)/seed$(s)) \
	  || status=1; \
	$(PYTHON) tests/flow/regions/check_routed.py $(foreach s,$(PNR_SEEDS),$(SHELL_BUILD)/seed$(s)) \
	  || status=1; \
	bash tests/flow/regions/self_test.sh $(SHELL_BUILD)/seed$(PNR_SEED)/routed.json \
	  $(SHELL_BUILD)/region_self_test || status=1; \
	exit $$status

# Link regions against the device, the link pins, the packed clusters and the unit report,
# without placement. The pack check runs both after it writes the packed design, so the
# netlist and the unit report are built by one CI check.
PACKED_JSON = $(SHELL_BUILD)/packed.json

check-regions: $(SHELL_BUILD)/units.json
	$(PYTHON) flow/region_check.py static $(PACKED_JSON) $(SHELL_BUILD)/units.json

region-self-test: $(SHELL_BUILD)/units.json
	$(PYTHON) flow/region_check.py self-test $(PACKED_JSON) $(SHELL_BUILD)/units.json

bitstream: $(SHELL_BUILD)/tc_fpga_top.bit

$(SHELL_BUILD)/tc_fpga_top.bit: $(SHELL_BUILD)/seed$(PNR_SEED)/report.json
	ecppack --compress --input $(SHELL_BUILD)/seed$(PNR_SEED)/tc_fpga_top.config --bit $@

floorplan: $(SHELL_BUILD)/floorplan.png

$(SHELL_BUILD)/floorplan.png: $(SHELL_BUILD)/seed$(PNR_SEED)/report.json
	$(PYTHON) flow/floorplan.py $(SHELL_BUILD)/seed$(PNR_SEED)/routed.json $@

# Full-size run, outside CI
device: pack
	$(MAKE) pnr-seeds units
	$(MAKE) bitstream floorplan
	$(MAKE) report
