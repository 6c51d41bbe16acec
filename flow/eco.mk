# ------------------------------------------------------------------
# eco.mk : repair rounds on a routed database, then its views
# ------------------------------------------------------------------

# The ECO of variant V is variant V_eco. Its rounds run on V's routed
# database, and its final report and GDS come from the stock ORFS steps.
ECO_VARIANT    := $(FLOW_VARIANT)_eco
ECO_RESULTS    := $(FLOW_WORK)/results/sky130hd/cluster_splitter/$(ECO_VARIANT)
ECO_LOGS       := $(FLOW_WORK)/logs/sky130hd/cluster_splitter/$(ECO_VARIANT)
ECO_ROUNDS     ?= 4
ECO_CORES      ?= 8
ECO_RULES      := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_SPEF       ?=

# ECO_FROM = K continues the rounds from round K, on the database and
# parasitics of round K-1 of an earlier run of this target, whose rounds
# stay. The rounds of a continuation repair only: they plan no clock trim
# and no leaf split, so that the clock of the rounds before stays as it is.
# In run r30 each round's trim raised the mean register arrival by up to
# 0.2 ns and moved SRAM clock pins, and the routed result of rounds 1 to 4
# stayed between -0.06 and -0.32 ns although each round's first repair
# reached 0 ns by its estimate.
ECO_FROM       ?= 0

# The rounds repair at the flow's two corners and at typical, where
# sign-off of run r08 after the ECO found the one hold miss
ECO_CORNERS    := slow typical fast
ECO_ORFS = ECO_RULES_SLOW=$(ECO_RULES).max.calibre ECO_RULES_TYPICAL=$(ECO_RULES).nom.calibre \
	ECO_RULES_FAST=$(ECO_RULES).min.calibre \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) CORNERS="$(ECO_CORNERS)"

.PHONY: eco eco-rounds eco-final

# The ECO runs again only when the routed database or its scripts change
# in content; their digest is kept beside the ECO's results
ECO_STAMP = $(ECO_RESULTS)/eco.stamp

eco:
	@mkdir -p $(ECO_RESULTS)
	@{ cat $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/eco_split.tcl $(FLOW_ROOT)/flow/clock_trim.tcl $(FLOW_ROOT)/flow/clock_slew.tcl $(FLOW_ROOT)/flow/eco.mk; echo "rounds $(ECO_FROM) to $(ECO_ROUNDS) cores $(ECO_CORES)"; \
	  md5sum < $(FLOW_RESULTS)/6_final.odb; } | md5sum > $(ECO_STAMP).new
	@if cmp -s $(ECO_STAMP).new $(ECO_STAMP) && [ -f $(ECO_RESULTS)/6_final.odb ]; then \
	  echo "eco: $(ECO_VARIANT) is current"; rm -f $(ECO_STAMP).new; \
	else \
	  rm -f $(ECO_STAMP) && $(MAKE) --no-print-directory eco-rounds eco-final && mv $(ECO_STAMP).new $(ECO_STAMP); \
	fi

# Round 0 measures V's routed database. Each later round starts from the
# last one's database and parasitics, and the rounds stop once no pin is
# over its slew or capacitance limit, setup and hold are met at the flow's
# corners, the clock trim has nothing to change and no register clock pin
# is over the clock slew target, or at a round that the router leaves with
# violations, whose database is not used.
eco-rounds:
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	@if [ $(ECO_FROM) -eq 0 ]; then \
	  rm -f $(ECO_RESULTS)/eco_*; \
	  input=$(FLOW_RESULTS)/6_final.odb; [ -f $$input ] || input=$(FLOW_RESULTS)/6_1_fill.odb; \
	  sdc=$(FLOW_RESULTS)/6_1_fill.sdc; spef="$(ECO_SPEF)"; \
	else \
	  last=$$(( $(ECO_FROM) - 1 )); input=$(ECO_RESULTS)/eco_$$last.odb; sdc=$(ECO_RESULTS)/eco_$$last.sdc; \
	  spef=$(ECO_RESULTS)/eco_$$last; \
	  if [ ! -f $$input ] || [ ! -f $$sdc ] || [ ! -f $$spef.slow.spef ]; then \
	    echo "eco: round $$last has no database, constraints or parasitics to continue from"; exit 1; \
	  fi; \
	  echo "eco: continuing from round $(ECO_FROM) on $$input"; \
	fi; \
	for round in $$(seq $(ECO_FROM) $(ECO_ROUNDS)); do \
	  start=$$(date +%s); \
	  ECO_INPUT=$$input ECO_ROUND=$$round ECO_SPEF=$$spef \
	    $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_$$round || exit 1; \
	  if grep -q '^unrouted' $(ECO_RESULTS)/eco_$$round.result; then \
	    echo "eco round $$round: $$(cut -d' ' -f2 $(ECO_RESULTS)/eco_$$round.result) routing violations left," \
	      "no database written; the rounds end on the database before it"; \
	    break; \
	  fi; \
	  read slew capacitance setup hold < $(ECO_RESULTS)/eco_$$round.result || exit 1; \
	  case "$$slew.$$capacitance" in *[!0-9.]* | .* | *.) echo "eco round $$round: unreadable result"; exit 1;; esac; \
	  case "$$setup:$$hold" in :* | *: | *[!0-9.:-]*) echo "eco round $$round: unreadable result"; exit 1;; *-*) met=no;; *) met=yes;; esac; \
	  echo "eco round $$round: $$slew pins over max slew, $$capacitance over max capacitance," \
	    "setup $$setup ns, hold $$hold ns, $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	  if [ -f $(ECO_RESULTS)/eco_$$round.slow.spef ]; then spef=$(ECO_RESULTS)/eco_$$round; fi; \
	  if [ -f $(ECO_RESULTS)/eco_$$round.odb ]; then \
	    input=$(ECO_RESULTS)/eco_$$round.odb; sdc=$(ECO_RESULTS)/eco_$$round.sdc; \
	  fi; \
	  trims=0; leaves=0; \
	  if [ $$round -lt $(ECO_ROUNDS) ] && [ $(ECO_FROM) -eq 0 ]; then \
	    next=$$((round + 1)); \
	    if TRIM_DB=$$input TRIM_SPEF=$$spef.slow.spef TRIM_PLAN=$(ECO_RESULTS)/eco_$$next.trim \
	       TRIM_REPORT=$(ECO_LOGS)/eco_$${next}_trim.rpt openroad -exit -no_init -threads 1 \
	       $(FLOW_ROOT)/flow/clock_trim.tcl > $(ECO_LOGS)/eco_$${next}_trim.log 2>&1; then \
	      trims=$$(grep -c '^bypass\|^insert' $(ECO_RESULTS)/eco_$$next.trim); \
	      echo "eco round $$next: clock trim plan of $$trims changes: $$(tail -1 $(ECO_LOGS)/eco_$${next}_trim.log)"; \
	    else \
	      rm -f $(ECO_RESULTS)/eco_$$next.trim; trims=failed; \
	      echo "eco round $$next: no clock trim plan: $$(grep 'CLOCK TRIM FAIL' $(ECO_LOGS)/eco_$${next}_trim.log || tail -3 $(ECO_LOGS)/eco_$${next}_trim.log)"; \
	    fi; \
	    if SLEW_DB=$$input SLEW_SPEF=$$spef.typical.spef SLEW_PLAN=$(ECO_RESULTS)/eco_$$next.leaves \
	       openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/clock_slew.tcl > $(ECO_LOGS)/eco_$${next}_leaves.log 2>&1; then \
	      leaves=$$(grep -c '^split' $(ECO_RESULTS)/eco_$$next.leaves); \
	      echo "eco round $$next: $$(tail -1 $(ECO_LOGS)/eco_$${next}_leaves.log)"; \
	    else \
	      echo "eco round $$next: no clock slew plan: $$(tail -3 $(ECO_LOGS)/eco_$${next}_leaves.log)"; exit 1; \
	    fi; \
	  fi; \
	  [ $$slew -eq 0 ] && [ $$capacitance -eq 0 ] && [ $$met = yes ] && [ "$$trims" = 0 ] && [ "$$leaves" = 0 ] && break; \
	done; \
	cp $$input $(ECO_RESULTS)/6_1_fill.odb; \
	cp $$sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/2_floorplan.odb $(ECO_RESULTS)/

# Final report (extraction, netlist, DEF) and the merged GDS of V_eco
eco-final:
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
