HANDOFF = $(ROOT)/build/handoff

# views for chip integration, from the final routed database
handoff: gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/vru.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/vru.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/vru.spef
	cp constraints/vru.sdc constraints/vru_func.sdc constraints/vru_shift.sdc $(HANDOFF)/
	cp flow/pin_order.txt flow/skew_schedule.csv $(HANDOFF)/
	VIEW_DB=$(RESULTS)/6_final.odb VIEW_LIBS='$(SLOW_LIBS)' VIEW_SDC=constraints/vru_func.sdc \
	  VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_CORNER=slow VIEW_LIB=$(HANDOFF)/vru_slow.lib VIEW_LEF=$(HANDOFF)/vru.lef \
	  $(PNR) flow/views.tcl > $(HANDOFF)/views_slow.log 2>&1
	VIEW_DB=$(RESULTS)/6_final.odb VIEW_LIBS='$(FAST_LIBS)' VIEW_SDC=constraints/vru_func.sdc \
	  VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_CORNER=fast VIEW_LIB=$(HANDOFF)/vru_fast.lib \
	  $(PNR) flow/views.tcl > $(HANDOFF)/views_fast.log 2>&1
	ls -l $(HANDOFF)
