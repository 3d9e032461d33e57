# Clock tree, routing, ECO, finish, GDS and hand-off views

PLACE_ODB := build/place/plane_setup.odb
CTS_ODB := build/cts/plane_setup.odb
ROUTE_ODB := build/route/plane_setup.odb
ECO_ODB := build/eco/plane_setup.odb
FINAL_DIR := build/final
FINAL_ODB := $(FINAL_DIR)/plane_setup.odb
GDS := build/gds/plane_setup.gds
VIEWS_DIR := build/views
VIEW_CORNERS := slow typical fast
FUNC_SDC ?= constraints/plane_setup_func.sdc
PYTHON_EXE ?= python3
export FUNC_SDC
BACKEND_OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
BACKEND_TIME := /usr/bin/time -f "%C: %e s, %M kB"

.PHONY: cts route eco finish gds views signoff

cts: $(CTS_ODB)
$(CTS_ODB): $(PLACE_ODB) $(FUNC_SDC) flow/cts.tcl flow/clock_branches.tcl flow/spare_cells.tcl flow/common.tcl \
	flow/settings.tcl
	mkdir -p $(@D)
	$(BACKEND_TIME) $(BACKEND_OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -n 20 $(@D)/cts.log; exit 1; }
	cat $(@D)/cts.rpt

route: $(ROUTE_ODB)
$(ROUTE_ODB): $(CTS_ODB) flow/route.tcl
	mkdir -p $(@D)
	$(BACKEND_TIME) $(BACKEND_OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -n 20 $(@D)/route.log; exit 1; }
	cat $(@D)/route.rpt

# The ECO runs in rounds, each on the database and extraction of the one before, until a round
# ends with no miss in its own timing, or after ECO_ROUNDS rounds.
ECO_ROUNDS ?= 3
eco: $(ECO_ODB)
$(ECO_ODB): $(ROUTE_ODB) flow/eco.tcl flow/clock_branches.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    mkdir -p $(@D)/round$$round; \
	    ECO_ROUND=$$round $(BACKEND_TIME) $(BACKEND_OPENROAD) flow/eco.tcl > $(@D)/round$$round/eco.log 2>&1 \
	        || { tail -n 20 $(@D)/round$$round/eco.log; exit 1; }; \
	    echo "round $$round" >> $(@D)/eco.rpt; \
	    cat $(@D)/round$$round/eco.rpt >> $(@D)/eco.rpt; \
	    grep -q "^misses after: " $(@D)/round$$round/eco.rpt || { echo "FAIL: round $$round gave no miss count"; exit 1; }; \
	    last=$$round; \
	    grep -q "^misses after: 0$$" $(@D)/round$$round/eco.rpt && break; \
	done; \
	cp $(@D)/round$$last/plane_setup.odb $@
	cat $(@D)/eco.rpt

finish: $(FINAL_ODB)
$(FINAL_ODB): $(ECO_ODB) flow/finish.tcl
	mkdir -p $(@D)
	$(BACKEND_TIME) $(BACKEND_OPENROAD) flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -n 20 $(@D)/finish.log; exit 1; }
	cat $(@D)/finish.rpt

gds: $(GDS)
$(GDS): $(FINAL_ODB) flow/gds.py
	mkdir -p $(@D)
	$(BACKEND_TIME) $(PYTHON_EXE) flow/gds.py $(FINAL_DIR)/plane_setup.def $@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	tail -n 3 $(@D)/gds.log

# Every result from a clean checkout: the flow, the views and the whole sign-off run beside the
# project's checks, the clock report and the views' checks; outside CI. SIGNOFF_FLAGS=--record
# writes runs/signoff.csv.
SIGNOFF_OUT := build/signoff/plane_setup
SIGNOFF_FLAGS ?=
signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > build/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	wait $$run || status=1; \
	cat build/signoff.log; \
	exit $$status
