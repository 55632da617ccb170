# clock tree, routing, finishing and hand-off views, from the placed database
BACKEND := $(BUILD)/backend
BACKEND_SDC := sdc/func.sdc
BACKEND_RUN = OUT=$(BACKEND) SDC=$(BACKEND_SDC) $(OPENROAD) -log $(BACKEND)/logs/$(1).log flow/$(1).tcl

# own copy of the placed database
$(BACKEND)/placed.odb: $(FLOW)/placed.odb
	@mkdir -p $(BACKEND)/logs
	cp $< $@

# clock trees, then setup and hold repair at both corners
$(BACKEND)/cts.key: FORCE | $(BACKEND)/placed.odb
	$(call key,flow/setup.tcl flow/stitch.tcl flow/restitch.tcl flow/balance.tcl flow/cts.tcl $(BACKEND_SDC) $(BACKEND)/placed.odb,)

$(BACKEND)/cts.odb: $(BACKEND)/cts.key $(BACKEND)/placed.odb
	$(call BACKEND_RUN,cts)

.PHONY: cts
cts: $(BACKEND)/cts.odb

# global route with repair
$(BACKEND)/groute.key: FORCE | $(BACKEND)/cts.odb
	$(call key,flow/setup.tcl flow/restitch.tcl flow/groute.tcl $(BACKEND_SDC) $(BACKEND)/cts.odb,)

$(BACKEND)/groute.odb: $(BACKEND)/groute.key $(BACKEND)/cts.odb
	$(call BACKEND_RUN,groute)

.PHONY: groute
groute: $(BACKEND)/groute.odb

# detailed route
$(BACKEND)/route.key: FORCE | $(BACKEND)/groute.odb
	$(call key,flow/setup.tcl flow/droute.tcl $(BACKEND)/groute.odb,)

$(BACKEND)/route.odb: $(BACKEND)/route.key $(BACKEND)/groute.odb
	OUT=$(BACKEND) THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(BACKEND)/logs/droute.log flow/droute.tcl

.PHONY: route
route: $(BACKEND)/route.odb

# repair against the extracted routes, rerouting what changed
$(BACKEND)/eco.key: FORCE | $(BACKEND)/route.odb
	$(call key,flow/setup.tcl flow/eco.tcl $(BACKEND_SDC) $(BACKEND)/route.odb,)

$(BACKEND)/eco.swaps: $(BACKEND)/eco.key $(BACKEND)/route.odb
	OUT=$(BACKEND) SDC=$(BACKEND_SDC) THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit \
	  -threads $(ROUTE_THREADS) -log $(BACKEND)/logs/eco.log flow/eco.tcl

.PHONY: eco
eco: $(BACKEND)/eco.swaps

# ECO swaps, fill, final database, DEF, netlist, GDS and parasitics
$(BACKEND)/final.key: FORCE | $(BACKEND)/eco.swaps
	$(call key,flow/setup.tcl flow/finish.tcl $(BACKEND_SDC) $(BACKEND)/route.odb $(BACKEND)/eco.swaps,)

$(BACKEND)/final.odb: $(BACKEND)/final.key $(BACKEND)/route.odb $(BACKEND)/eco.swaps
	$(call BACKEND_RUN,finish)

$(BACKEND)/final.def $(BACKEND)/final.v $(BACKEND)/final.gds $(BACKEND)/final.spef: $(BACKEND)/final.odb

.PHONY: finish
finish: $(BACKEND)/final.odb

# hand-off views: LEF, Liberty at each corner, SPEF, SDC, GDS and netlist
$(BACKEND)/views/$(TOP)_ss.lib: $(BACKEND)/final.odb flow/views.tcl $(BACKEND_SDC)
	OUT=$(BACKEND) CORNER=ss $(OPENROAD) -log $(BACKEND)/logs/views_ss.log flow/views.tcl

$(BACKEND)/views/$(TOP)_ff.lib: $(BACKEND)/final.odb flow/views.tcl $(BACKEND_SDC)
	OUT=$(BACKEND) CORNER=ff $(OPENROAD) -log $(BACKEND)/logs/views_ff.log flow/views.tcl

.PHONY: views
views: $(BACKEND)/views/$(TOP)_ss.lib $(BACKEND)/views/$(TOP)_ff.lib

.PHONY: backend
backend: views

# project checks beside sign-off
RUN ?= make signoff
.PHONY: clock-report capture-table scan-shift shift-exceptions reset-xcheck vt-share backend-checks
clock-report: $(BACKEND)/final.odb
	status=0; for corner in ss ff; do \
	  CORNER=$$corner ODB=$(BACKEND)/final.odb SPEF=$(BACKEND)/final.spef \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	done; exit $$status

capture-table: $(BACKEND)/final.odb
	RUN="$(RUN)" python3 scripts/capture_table.py $(BACKEND)/final.odb $(BACKEND)/final.spef runs/capture_table.rst

scan-shift: $(BACKEND)/final.odb
	python3 scripts/scan_shift.py $(BACKEND)/final.v $(BACKEND)/scan_shift

shift-exceptions: $(BACKEND)/final.odb
	python3 scripts/shift_exceptions.py $(BACKEND)/final.v $(CELL_LEFS) $(MACRO_LEFS)

reset-xcheck:
	OUT=$(BACKEND)/reset_xcheck scripts/reset_xcheck.sh

vt-share: $(BACKEND)/final.odb
	openroad -no_init -no_splash -exit -python scripts/vt_share.py $(BACKEND)/final.odb $(FLOW)/scan.odb $(FLOW)/placed.odb

backend-checks: check-floorplan clock-report capture-table scan-shift shift-exceptions reset-xcheck vt-share

# hold buffers by the endpoints they serve, and the estimate error of hold slack
.PHONY: hold-buffers
hold-buffers: $(BACKEND)/final.odb
	CORNER=ff ODB=$(BACKEND)/final.odb SPEF=$(BACKEND)/final.spef OUT=$(BACKEND)/hold_buffers.txt \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/hold_buffers.tcl

# hold slack error of scan-in pins, by whether the flop shifts within its clock leaf
.PHONY: hold-error
hold-error: $(BACKEND)/final.odb
	CORNER=ff ODB=$(BACKEND)/final.odb SPEF=$(BACKEND)/final.spef OUT=$(BACKEND)/hold_error.txt \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/hold_error.tcl

# whole sign-off: every stage from the libraries up, then the sign-off command
# and the project's own checks, all of them run before the verdict
.PHONY: signoff
signoff: backend
	status=0; \
	signoff run signoff/valley_tm.toml --record --out $(BUILD)/signoff/full -j $(THREADS) || status=1; \
	for check in check-floorplan clock-report capture-table scan-shift shift-exceptions vt-share reset-xcheck; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
