# the views of a release that the head builds (2.5); an earlier release comes from its own commit
HANDOFF_RELEASE = 2.5

# release 2.5, the head's layout
HANDOFF_LAYOUT.2.5 = base
HANDOFF_CONFIG.2.5 = signoff/vru.toml
HANDOFF_LAYOUT_TARGET.2.5 = gds

HANDOFF_LAYOUT = $(HANDOFF_LAYOUT.$(HANDOFF_RELEASE))
HANDOFF_CONFIG = $(HANDOFF_CONFIG.$(HANDOFF_RELEASE))
HANDOFF_LAYOUT_TARGET = $(HANDOFF_LAYOUT_TARGET.$(HANDOFF_RELEASE))
HANDOFF_EDITS = $(HANDOFF_EDITS.$(HANDOFF_RELEASE))
ifeq ($(HANDOFF_LAYOUT),)
$(error HANDOFF_RELEASE $(HANDOFF_RELEASE) is not built by this commit; the head builds 2.5)
endif
HANDOFF = $(ROOT)/build/handoff

HANDOFF_RESULTS = $(WORK_HOME)/results/asap7/vru/$(HANDOFF_LAYOUT)
HANDOFF_WORK = $(ROOT)/build/handoff_work/$(HANDOFF_RELEASE)
HANDOFF_SIGNOFF = $(HANDOFF)/signoff
HANDOFF_JOBS ?= 3
HANDOFF_SIGNOFF_JOBS ?= 2
# the load script and sign-off time the same layout, parasitics and constraints with the same timer,
# so only rounding separates them
HANDOFF_TOLERANCE_PS ?= 2

# one thread a session, so that HANDOFF_JOBS sessions side by side stay within the machine's share
HANDOFF_PNR = $(subst -threads $(THREADS),-threads 1,$(PNR))
HANDOFF_OPENROAD = openroad -exit -no_init -threads 1
HANDOFF_STA = sta -no_init -no_splash -exit -threads 1
HANDOFF_DEF = $(HANDOFF_RESULTS)/6_final.def
HANDOFF_LEFS = $(CHECK_LEFS)
# the kit's Liberty as sign-off reads it, one file for each cell group
corner_libs = $(call check_libs,$(if $(filter ff,$(1)),FF,SS))

.PHONY: handoff handoff-signoff handoff-views handoff-checks handoff-bad-input

# views for chip integration, from the final routed database and the parasitics that sign-off timed
handoff: $(HANDOFF_LAYOUT_TARGET)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-signoff
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-checks

# sign-off's own timing run, which extracts the parasitics of both corners; a run that fails still gives
# the figures that the views are held to, and its verdict goes into the index
handoff-signoff:
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	signoff run $(HANDOFF_CONFIG) --only slack -j $(HANDOFF_SIGNOFF_JOBS) --out $(HANDOFF_SIGNOFF) > $(HANDOFF_WORK)/signoff.log 2>&1 || true
	tail -3 $(HANDOFF_WORK)/signoff.log
	grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\|FAIL\)" $(HANDOFF_WORK)/signoff.log
	test -s $(HANDOFF_SIGNOFF)/report.json
	cp $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF)/vru_ss.spef
	cp $(HANDOFF_SIGNOFF)/parasitics/FF.spef $(HANDOFF)/vru_ff.spef

# resolved constraints of each mode and corner, in func with the clock arrivals of the skew table
define handoff_sdc
$(HANDOFF)/vru_$(1)_$(2).sdc:
	HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_LIBS='$(call corner_libs,$(2))' HANDOFF_DEF=$(HANDOFF_DEF) \
	HANDOFF_SPEF=$(HANDOFF)/vru_$(2).spef HANDOFF_MODE_SDC=$(ROOT)/constraints/vru_$(1).sdc \
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(shell echo $(2) | tr a-z A-Z) HANDOFF_SDC_OUT=$$@ \
	$(if $(filter func,$(1)),HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals_$(2).csv) \
	$(HANDOFF_OPENROAD) $(ROOT)/flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; false; }
	! grep -n "/opt/\|reference_pin" $$@
endef
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Liberty of each corner in a session of its own, and the abstract with the slow one
define handoff_lib
$(HANDOFF)/vru_$(1).lib:
	VIEW_DB=$(HANDOFF_RESULTS)/6_final.odb VIEW_LIBS='$(call corner_libs,$(1))' VIEW_SDC=$(ROOT)/constraints/vru_func.sdc \
	VIEW_SPEF=$(HANDOFF)/vru_$(1).spef VIEW_CORNER=$(1) VIEW_LIB=$$@ $(2) \
	$(HANDOFF_PNR) $(ROOT)/flow/views.tcl > $(HANDOFF_WORK)/views_$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/views_$(1).log; false; }
endef
$(eval $(call handoff_lib,ss,VIEW_LEF=$(HANDOFF)/vru.lef))
$(eval $(call handoff_lib,ff,))

HANDOFF_VIEWS = $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF)/vru_$(mode)_$(corner).sdc)) \
  $(HANDOFF)/vru_ss.lib $(HANDOFF)/vru_ff.lib

# the abstract obstructs every layer that the block occupies; signal routing above the block ends at M7
# and the block's own straps fill M8, so M1 to M8 stay obstructed and M9 carries only the supply pins
handoff-views:
	rm -f $(HANDOFF_VIEWS) $(HANDOFF)/vru.lef
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_VIEWS)
	python3 scripts/lef_obstructions.py $(HANDOFF)/vru.lef --keep M1 M2 M3 M4 M5 M6 M7 M8
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/vru.v
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/vru.gds

# the integrator's reading of the views: one timing run for each mode and corner
define handoff_load
$(HANDOFF_WORK)/load_$(1)_$(2).txt:
	LOAD_LIBS='$(call corner_libs,$(2))' LOAD_NETLIST=$(HANDOFF)/vru.v LOAD_SPEF=$(HANDOFF)/vru_$(2).spef \
	LOAD_SDC=$(HANDOFF)/vru_$(1)_$(2).sdc LOAD_VIEW_LIB=$(HANDOFF)/vru_$(2).lib LOAD_RESULT=$$@ \
	$(HANDOFF_STA) $(ROOT)/scripts/load_views.tcl > $(HANDOFF_WORK)/load_$(1)_$(2).log 2>&1 \
	  || { grep -v "^Warning" $(HANDOFF_WORK)/load_$(1)_$(2).log | tail -5; false; }
endef
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call handoff_load,$(mode),$(corner)))))
HANDOFF_LOADS = $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF_WORK)/load_$(mode)_$(corner).txt))

handoff-checks:
	python3 scripts/skew_table.py --schedule flow/skew_schedule.csv --slow $(HANDOFF_WORK)/arrivals_ss.csv \
	  --fast $(HANDOFF_WORK)/arrivals_ff.csv --out $(HANDOFF)/skew_schedule.csv
	python3 scripts/pin_order_check.py --def $(HANDOFF_DEF) --order flow/pin_order.txt --out $(HANDOFF)/pin_order.csv
	python3 scripts/spare_positions.py --def $(HANDOFF_DEF) --netlist $(HANDOFF)/vru.v --out $(HANDOFF)/spares.csv \
	  $(if $(HANDOFF_EDITS),--edits $(HANDOFF_EDITS))
	rm -f $(HANDOFF_LOADS)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_LOADS)
	python3 scripts/crossing_bounds.py $(foreach mode,func shift,$(foreach corner,ss ff,--sdc $(mode)_$(corner)=$(HANDOFF)/vru_$(mode)_$(corner).sdc))
	python3 scripts/check_views.py --views $(HANDOFF) --signoff $(HANDOFF_SIGNOFF)/report.json \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) $(foreach load,$(HANDOFF_LOADS),--load $(load))
	python3 scripts/handoff_index.py $(HANDOFF) --release $(HANDOFF_RELEASE) \
	  --layout $(patsubst $(ROOT)/%,%,$(HANDOFF_RESULTS)) --config $(HANDOFF_CONFIG)

# each check of the hand-off is seen to fail on a damaged input: the load script on constraints whose
# clk_core period is cut by 100 ps and on a netlist with one register's clock pin unconnected, the skew table
# on arrivals with one SRAM clocked 200 ps late, the pin order check on an order with two neighbouring pins
# swapped, the spare list on a layout without one revision cell and on an edit list with one spare pin on
# another net (a one-row list for a release without one), and the view check on an abstract without its M3
# obstructions; it reads the views of make handoff for the same release
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-bad-input:
	head -1 $(HANDOFF)/README.rst | grep -qF "release $(HANDOFF_RELEASE)," \
	  || { echo "handoff-bad-input: $(HANDOFF) holds no views of release $(HANDOFF_RELEASE); run make handoff first"; false; }
	mkdir -p $(HANDOFF_BAD)
	sed 's/^\(create_clock -name clk_core -period \)709\.0000/\1609.0000/' $(HANDOFF)/vru_func_ss.sdc \
	  > $(HANDOFF_BAD)/vru_func_ss.sdc
	grep -q "clk_core -period 609" $(HANDOFF_BAD)/vru_func_ss.sdc
	LOAD_LIBS='$(call corner_libs,ss)' LOAD_NETLIST=$(HANDOFF)/vru.v LOAD_SPEF=$(HANDOFF)/vru_ss.spef \
	  LOAD_SDC=$(HANDOFF_BAD)/vru_func_ss.sdc LOAD_VIEW_LIB=$(HANDOFF)/vru_ss.lib LOAD_RESULT=$(HANDOFF_BAD)/load_func_ss.txt \
	  $(HANDOFF_STA) $(ROOT)/scripts/load_views.tcl > $(HANDOFF_BAD)/load_func_ss.log 2>&1
	scripts/expect_fail.sh handoff-period $(HANDOFF_BAD)/check_views.log "MISS setup func SS" \
	  python3 scripts/check_views.py --views $(HANDOFF) --signoff $(HANDOFF_SIGNOFF)/report.json \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --load $(HANDOFF_BAD)/load_func_ss.txt
	mkdir -p $(HANDOFF_BAD)/clock
	python3 tests/cases/cut_clock_pin.py $(HANDOFF)/vru.v $(HANDOFF_BAD)/clock/vru.v 'u_cfg.axi_bvalid$$_DFF_P_'
	LOAD_LIBS='$(call corner_libs,ss)' LOAD_NETLIST=$(HANDOFF_BAD)/clock/vru.v LOAD_SPEF=$(HANDOFF)/vru_ss.spef \
	  LOAD_SDC=$(HANDOFF)/vru_func_ss.sdc LOAD_VIEW_LIB=$(HANDOFF)/vru_ss.lib LOAD_RESULT=$(HANDOFF_BAD)/clock/load_func_ss.txt \
	  $(HANDOFF_STA) $(ROOT)/scripts/load_views.tcl > $(HANDOFF_BAD)/clock/load_func_ss.log 2>&1
	rm -f $(HANDOFF_BAD)/clock/vru.v
	scripts/expect_fail.sh handoff-clocks $(HANDOFF_BAD)/check_views_clock.log "MISS clocks func SS: 1 registers" \
	  python3 scripts/check_views.py --views $(HANDOFF) --signoff $(HANDOFF_SIGNOFF)/report.json \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --load $(HANDOFF_BAD)/clock/load_func_ss.txt
	python3 tests/cases/late_sram.py $(HANDOFF_WORK)/arrivals_ss.csv $(HANDOFF_BAD)/arrivals_ss.csv 200
	scripts/expect_fail.sh handoff-skew $(HANDOFF_BAD)/skew_table.log "MISS .* more than 100 ps" \
	  python3 scripts/skew_table.py --schedule flow/skew_schedule.csv --slow $(HANDOFF_BAD)/arrivals_ss.csv \
	  --fast $(HANDOFF_WORK)/arrivals_ff.csv --out $(HANDOFF_BAD)/skew_schedule.csv
	awk 'NR == 10 { held = $$0; next } { print } NR == 11 { print held }' flow/pin_order.txt > $(HANDOFF_BAD)/pin_order.txt
	scripts/expect_fail.sh handoff-pin-order $(HANDOFF_BAD)/pin_order.log "MISS north edge" \
	  python3 scripts/pin_order_check.py --def $(HANDOFF_DEF) --order $(HANDOFF_BAD)/pin_order.txt \
	  --out $(HANDOFF_BAD)/pin_order.csv
	grep -vF 'u_revision.gen_bit\[3\].u_tie_hi' $(HANDOFF_DEF) > $(HANDOFF_BAD)/no_revision_cell.def
	scripts/expect_fail.sh handoff-spares $(HANDOFF_BAD)/spares.log "15 of 16 revision cells" \
	  python3 scripts/spare_positions.py --def $(HANDOFF_BAD)/no_revision_cell.def --netlist $(HANDOFF)/vru.v \
	  --out $(HANDOFF_BAD)/spares.csv
	rm -f $(HANDOFF_BAD)/no_revision_cell.def
	if [ -n "$(HANDOFF_EDITS)" ]; then \
	  awk -F, -v OFS=, 'NR > 1 && /^gen_spare_/ && !done { $$3 = "moved_" $$3; done = 1 } 1' $(HANDOFF_EDITS); \
	else printf 'instance,pin,net\ngen_spare_core[0].u_spare.gen_cells.u_and,Y,moved_net\n'; fi > $(HANDOFF_BAD)/edits.csv
	scripts/expect_fail.sh handoff-spare-edits $(HANDOFF_BAD)/spare_edits.log "edits do not match" \
	  python3 scripts/spare_positions.py --def $(HANDOFF_DEF) --netlist $(HANDOFF)/vru.v --edits $(HANDOFF_BAD)/edits.csv \
	  --out $(HANDOFF_BAD)/spares.csv
	python3 tests/cases/drop_obstruction.py $(HANDOFF)/vru.lef $(HANDOFF_BAD)/vru.lef M3
	scripts/expect_fail.sh handoff-lef $(HANDOFF_BAD)/check_views_lef.log "MISS abstract obstructions: none on M3" \
	  python3 scripts/check_views.py --views $(HANDOFF) --lef $(HANDOFF_BAD)/vru.lef --signoff $(HANDOFF_SIGNOFF)/report.json \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) $(foreach load,$(HANDOFF_LOADS),--load $(load))
