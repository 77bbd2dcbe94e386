# ECOs on a released layout: the patched copy of the RTL, reference model and testbench, the whole sign-off
# run and the own checks of the ECO's layout; the layout stages are in tools/.
# An ECO named NAME keeps its patches in eco/NAME/, sets ECO_PATCHES.NAME (those of an ECO before it first),
# adds signoff/vru_NAME.toml, and is declared here by $(eval $(call eco_source,NAME)) and in tools/eco.mk.

# The copy is written beside the old one and only files whose content changed are replaced, so that the
# simulator and the synthesis stamps see the same dates for unchanged files.
# the patched copy: name
eco_copy = rm -rf $(ROOT)/build/$(1)/src.new && mkdir -p $(ROOT)/build/$(1)/src.new $(ROOT)/build/$(1)/src && \
  cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/build/$(1)/src.new/ && \
  for patch in $(ECO_PATCHES.$(1)); do \
    patch -p1 --no-backup-if-mismatch -s -d $(ROOT)/build/$(1)/src.new < $$patch || exit 1; \
  done && \
  ! find $(ROOT)/build/$(1)/src.new -name '*.rej' -o -name '*.orig' | grep . && \
  rsync -rc --delete $(ROOT)/build/$(1)/src.new/ $(ROOT)/build/$(1)/src/ && \
  rm -rf $(ROOT)/build/$(1)/src.new

# NAME-src is the copy that the layout stages take, after their start has been held to its digest;
# NAME-rtl is the same copy for the function checks, which need no layout
define eco_source
.PHONY: $(1)-src $(1)-rtl signoff-whole-$(1) checks-$(1)
$(1)-src:
	$$(call eco_copy,$(1))

$(1)-rtl:
	$$(call eco_copy,$(1))

SIGNOFF_$(1) = signoff run signoff/vru_$(1).toml

signoff-whole-$(1):
	$$(SIGNOFF_$(1)) -j $$(SIGNOFF_WHOLE_CORES) $$(SIGNOFF_ARGS)

checks-$(1):
	$$(MAKE) --no-print-directory -f $(ROOT)/scripts/checks.mk checks CHECK_RESULTS=$(ROOT)/build/flow/orfs/results/asap7/vru/$(1) \
	  CHECKS_BUILD=$(ROOT)/build/checks_$(1) RESET_X_RTL=$(ROOT)/build/$(1)/src/rtl \
	  $(if $(wildcard $(ROOT)/eco/$(1)/metal.csv),CHECK_SPARES_USED=$(ROOT)/eco/$(1)/metal.csv CHECK_SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v)
endef

# the cone search is seen to fail on a patched netlist that changes nothing: the released one given twice
.PHONY: eco-bad-input
eco-bad-input: synth finish
	mkdir -p $(ROOT)/build/eco_bad
	@scripts/expect_fail.sh eco-cones $(ROOT)/build/eco_bad/eco_cones.log "FAIL eco_cones: no register changed" \
	  python3 flow/eco_cones.py --base $(RESULTS)/1_2_yosys.v --new $(RESULTS)/1_2_yosys.v --layout $(RESULTS)/6_final.v \
	  $(addprefix --lib ,$(SLOW_LIBS)) --prefix eco_ --work $(ROOT)/build/eco_bad/cones.smt2 --plan $(ROOT)/build/eco_bad/plan.tcl

# base layers: the digest of a release's final layout, which a rebuilt layout and every ECO's start must match
BASE_DIGEST ?= $(ROOT)/runs/base_layers_2_5.digest
BASE_DIGEST_DEF ?= $(RESULTS)/6_final.def
BASE_DIGEST_LOGS ?= $(LOGS)
BASE_DIGEST_BUILD ?= $(ROOT)/build/digest

# a final DEF against a digest: DEF, digest, logs folder of the build that wrote the DEF
base_digest_check = python3 $(ROOT)/scripts/base_digest.py check --def $(1) --digest $(2) $(call tool_versions,$(3))

.PHONY: base-digest base-digest-check base-digest-bad-input
base-digest:
	python3 $(ROOT)/scripts/base_digest.py write --def $(BASE_DIGEST_DEF) --out $(BASE_DIGEST) \
	  $(call tool_versions,$(BASE_DIGEST_LOGS))

base-digest-check:
	$(call base_digest_check,$(BASE_DIGEST_DEF),$(BASE_DIGEST),$(BASE_DIGEST_LOGS))

# the check against the final layout's own digest, on a copy with one cell moved one site and on a DEF
# that is not there
base-digest-bad-input:
	@mkdir -p $(BASE_DIGEST_BUILD); status=0; \
	python3 $(ROOT)/scripts/base_digest.py write --def $(BASE_DIGEST_DEF) --out $(BASE_DIGEST_BUILD)/layout.digest \
	  $(call tool_versions,$(BASE_DIGEST_LOGS)) || exit 1; \
	$(call base_digest_check,$(BASE_DIGEST_DEF),$(BASE_DIGEST_BUILD)/layout.digest,$(BASE_DIGEST_LOGS)) || exit 1; \
	cell=$$(python3 $(ROOT)/tests/cases/move_cell.py $(BASE_DIGEST_DEF) $(BASE_DIGEST_BUILD)/moved.def) || exit 1; \
	$(ROOT)/scripts/expect_fail.sh base-digest $(BASE_DIGEST_BUILD)/moved.log "1 instance differs" \
	  $(call base_digest_check,$(BASE_DIGEST_BUILD)/moved.def,$(BASE_DIGEST_BUILD)/layout.digest,$(BASE_DIGEST_LOGS)) || status=1; \
	grep -F "  $$cell: digest" $(BASE_DIGEST_BUILD)/moved.log || { echo "base-digest: the moved cell $$cell is not named"; status=1; }; \
	rm -f $(BASE_DIGEST_BUILD)/moved.def; \
	$(ROOT)/scripts/expect_fail.sh base-digest-unreadable $(BASE_DIGEST_BUILD)/unreadable.log "cannot read" \
	  $(call base_digest_check,$(BASE_DIGEST_BUILD)/absent.def,$(BASE_DIGEST_BUILD)/layout.digest,$(BASE_DIGEST_LOGS)) || status=1; \
	exit $$status

# an ECO's first step on a start layout with one cell moved, without a rebuild: the ECO declared in
# tests/cases must stop there, before its patched copy is written
ECO_DIGEST_BAD = $(BASE_DIGEST_BUILD)/eco_bad

.PHONY: eco-digest-bad-input
eco-digest-bad-input:
	@rm -rf $(ECO_DIGEST_BAD) $(ROOT)/build/digest_bad; mkdir -p $(ECO_DIGEST_BAD)/results/base $(ECO_DIGEST_BAD)/logs; \
	ln -s $(BASE_DIGEST_LOGS) $(ECO_DIGEST_BAD)/logs/base; status=0; \
	$(call base_digest_check,$(BASE_DIGEST_DEF),$(BASE_DIGEST),$(BASE_DIGEST_LOGS)) || exit 1; \
	cell=$$(python3 $(ROOT)/tests/cases/move_cell.py $(BASE_DIGEST_DEF) $(ECO_DIGEST_BAD)/results/base/6_final.def) || exit 1; \
	$(ROOT)/scripts/expect_fail.sh eco-digest $(ECO_DIGEST_BAD)/eco.log "1 instance differs" \
	  $(MAKE) --no-print-directory -C $(ROOT) -f tests/cases/eco_digest_bad.mk -o $(STAMPS)/finish.key \
	  ECO_DIGEST_START=$(ECO_DIGEST_BAD)/results/base digest_bad-src || status=1; \
	grep -F "  $$cell: digest" $(ECO_DIGEST_BAD)/eco.log || { echo "eco-digest: the moved cell $$cell is not named"; status=1; }; \
	test ! -e $(ROOT)/build/digest_bad || { echo "eco-digest: the ECO went on past its first step"; status=1; }; \
	rm -f $(ECO_DIGEST_BAD)/results/base/6_final.def; exit $$status
