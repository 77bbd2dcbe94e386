# ECOs on the released layouts: the patched copies of the RTL, reference model and testbench, the whole
# sign-off run and the own checks of each ECO's layout; the layout stages are in tools/
# use: make eco1-src eco2-src

# ECO 1 patches release 1.0, ECO 2 patches ECO 1's copy
ECO_PATCHES.eco1 = $(sort $(wildcard $(ROOT)/eco/eco1/*.patch))
ECO_PATCHES.eco2 = $(ECO_PATCHES.eco1) $(sort $(wildcard $(ROOT)/eco/eco2/*.patch))

# The copy is written beside the old one and only files whose content changed are replaced, so that the
# simulator and the synthesis stamps see the same dates for unchanged files.
define eco_source
.PHONY: $(1)-src signoff-whole-$(1) checks-$(1)
$(1)-src:
	rm -rf $(ROOT)/build/$(1)/src.new && mkdir -p $(ROOT)/build/$(1)/src.new $(ROOT)/build/$(1)/src
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/build/$(1)/src.new/
	for patch in $(ECO_PATCHES.$(1)); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ROOT)/build/$(1)/src.new < $$$$patch || exit 1; \
	done
	! find $(ROOT)/build/$(1)/src.new -name '*.rej' -o -name '*.orig' | grep .
	rsync -rc --delete $(ROOT)/build/$(1)/src.new/ $(ROOT)/build/$(1)/src/
	rm -rf $(ROOT)/build/$(1)/src.new

SIGNOFF_$(1) = signoff run signoff/vru_$(1).toml

signoff-whole-$(1):
	$$(SIGNOFF_$(1)) -j $$(SIGNOFF_WHOLE_CORES) $$(SIGNOFF_ARGS)

checks-$(1):
	$$(MAKE) --no-print-directory -f $(ROOT)/scripts/checks.mk checks CHECK_RESULTS=$(ROOT)/build/flow/orfs/results/asap7/vru/$(1) \
	  CHECKS_BUILD=$(ROOT)/build/checks_$(1) RESET_X_RTL=$(ROOT)/build/$(1)/src/rtl
endef

$(eval $(call eco_source,eco1))
$(eval $(call eco_source,eco2))

# the cone search is seen to fail on a patched netlist that changes nothing: the released one given twice
.PHONY: eco-bad-input
eco-bad-input: synth finish
	mkdir -p $(ROOT)/build/eco_bad
	@scripts/expect_fail.sh eco-cones $(ROOT)/build/eco_bad/eco_cones.log "FAIL eco_cones: no register changed" \
	  python3 flow/eco_cones.py --base $(RESULTS)/1_2_yosys.v --new $(RESULTS)/1_2_yosys.v --layout $(RESULTS)/6_final.v \
	  $(addprefix --lib ,$(SLOW_LIBS)) --prefix eco_ --work $(ROOT)/build/eco_bad/cones.smt2 --plan $(ROOT)/build/eco_bad/plan.tcl

# ECO 2's generated cases, written by the reference model's generator of the twice-patched copy
.PHONY: eco2-cases
eco2-cases: eco2-src
	python3 $(ROOT)/build/eco2/src/model/gen_cases.py --out $(ROOT)/tests/cases --case eco2_full_drops --case eco2_map_bytes
