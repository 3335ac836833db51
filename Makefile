FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
NUM_CORES ?= 4

# Each level's thread count is pinned, so that a rebuild repeats the recorded runs exactly.
THREADS_zsic_basis ?= 7
THREADS_zsic_lane ?= 7
THREADS_zsic ?= 8
OPENROAD = openroad -no_init -no_splash -threads $(THREADS_$(1)) -exit
PYTHON := $(or $(PYTHON_EXE),python3)

PARTITIONS := zsic_basis zsic_lane
LEVELS := $(PARTITIONS) zsic
STAGES := synth floorplan tap pdn scan gplace place cts groute route eco gds

# setup is repaired at the slow corner, hold at both
REPAIR_CORNERS := slow fast

RTL_FILES ?= rtl/zsic_pkg.sv $(filter-out rtl/zsic_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PLL_VIEWS ?= macros/zsic_pll

# platform list plus DFFHQx4, which has no scan twin; it must be given here because the platform sets the list
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export PLATFORM_DIR PLL_VIEWS

# save_image runs without a display
export QT_QPA_PLATFORM := offscreen

.PHONY: all place-all views-all FORCE
all: place-all
place-all: $(addprefix place-,$(LEVELS))
views-all: $(addprefix views-,$(PARTITIONS))
FORCE:

# A stage runs again only when the hash of its inputs changes. Each stage's hash
# includes the hash of the stage before it, or the netlist for the floorplan, so a
# change upstream ripples down.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

STAGE_ENV = LEVEL=$(1) LEVEL_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILES="$(FLOW_SDC_$(1))" \
  NUM_CORES=$(THREADS_$(1)) PART_VIEWS=$(BUILD)

# The flow reads no case analysis, so that scan_en and test_mode stay free and the shift
# paths get hold repair. Views and sign-off take the functional mode.

define level
FLOW_SDC_$(1) ?= constraints/$(1)/core.sdc constraints/$(1)/flow.sdc
VIEW_SDC_$(1) ?= constraints/$(1)/core.sdc constraints/$(1)/func.sdc

.PHONY: $(foreach stage,$(STAGES),$(stage)-$(1))

$(BUILD)/$(1)/synth.sha: FORCE flow/synth.mk flow/$(1)/config.mk flow/scripts/strip_block_parameters.py $$(RTL_FILES)
	$$(call stamp,$$(DONT_USE))
$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.sha
	$$(MAKE) -j 1 -C $$(FLOW_HOME) DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$$(abspath $(BUILD)/$(1)/orfs) NUM_CORES=$$(NUM_CORES) \
	  VERILOG_FILES="$$(abspath $$(RTL_FILES))" SDC_FILE=$$(abspath $$(firstword $$(FLOW_SDC_$(1)))) \
	  DONT_USE_CELLS="$$(DONT_USE)" do-yosys-canonicalize do-yosys > $(BUILD)/$(1)/synth.log 2>&1
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/synth.v
	$$(PYTHON) flow/scripts/strip_block_parameters.py $(BUILD)/$(1)/synth.v $$(PARTITIONS)
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
	touch $$@

# later stages follow the netlist, so an RTL change elsewhere that leaves it alone reruns only synthesis
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.done ;

$(BUILD)/$(1)/floorplan.sha: FORCE $(BUILD)/$(1)/synth.v flow/scripts/load.tcl flow/scripts/floorplan.tcl \
  flow/$(1)/floorplan.tcl $$(FLOORPLAN_INPUTS_$(1)) $$(FLOW_SDC_$(1))
	$$(call stamp)
$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.sha | $(BUILD)/$(1)/synth.done
	$$(call run,$(1),floorplan)
	touch $$@

$(BUILD)/$(1)/tap.sha: FORCE $(BUILD)/$(1)/floorplan.sha flow/scripts/tapcell.tcl
	$$(call stamp)
$(BUILD)/$(1)/tap.done: $(BUILD)/$(1)/tap.sha | $(BUILD)/$(1)/floorplan.done
	$$(call run,$(1),tapcell)
	touch $$@

$(BUILD)/$(1)/pdn.sha: FORCE $(BUILD)/$(1)/tap.sha flow/scripts/$$(PDN_$(1)).tcl
	$$(call stamp)
$(BUILD)/$(1)/pdn.done: $(BUILD)/$(1)/pdn.sha | $(BUILD)/$(1)/tap.done
	$$(call run,$(1),$$(PDN_$(1)))
	touch $$@

$(BUILD)/$(1)/scan.sha: FORCE $(BUILD)/$(1)/pdn.sha flow/scripts/scan_replace.tcl
	$$(call stamp)
$(BUILD)/$(1)/scan.done: $(BUILD)/$(1)/scan.sha | $(BUILD)/$(1)/pdn.done
	$$(call run,$(1),scan_replace)
	touch $$@

$(BUILD)/$(1)/gplace.sha: FORCE $(BUILD)/$(1)/scan.sha flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl
	$$(call stamp)
$(BUILD)/$(1)/gplace.done: $(BUILD)/$(1)/gplace.sha | $(BUILD)/$(1)/scan.done
	$$(call run,$(1),global_place)
	touch $$@

$(BUILD)/$(1)/place.sha: FORCE $(BUILD)/$(1)/gplace.sha flow/scripts/detail_place.tcl flow/scripts/report.tcl
	$$(call stamp)
$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.sha | $(BUILD)/$(1)/gplace.done
	$$(call run,$(1),detail_place)
	touch $$@

$(BUILD)/$(1)/cts.sha: FORCE $(BUILD)/$(1)/place.sha flow/scripts/$$(or $$(CTS_SCRIPT_$(1)),cts).tcl $$(CTS_INPUTS_$(1))
	$$(call stamp)
$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.sha | $(BUILD)/$(1)/place.done
	$$(call run,$(1),$$(or $$(CTS_SCRIPT_$(1)),cts),$(REPAIR_CORNERS))
	touch $$@

$(BUILD)/$(1)/groute.sha: FORCE $(BUILD)/$(1)/cts.sha flow/scripts/global_route.tcl $$(GROUTE_SCRIPT_$(1)) $$(GROUTE_INPUTS_$(1))
	$$(call stamp)
$(BUILD)/$(1)/groute.done: $(BUILD)/$(1)/groute.sha | $(BUILD)/$(1)/cts.done
	$$(call run,$(1),$$(or $$(basename $$(notdir $$(GROUTE_SCRIPT_$(1)))),global_route),$(REPAIR_CORNERS))
	touch $$@

$(BUILD)/$(1)/route.sha: FORCE $(BUILD)/$(1)/groute.sha flow/scripts/detail_route.tcl flow/scripts/route_report.tcl \
  $$(ROUTE_INPUTS_$(1))
	$$(call stamp)
$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.sha | $(BUILD)/$(1)/groute.done
	$$(call run,$(1),detail_route,$(REPAIR_CORNERS))
	touch $$@

$(BUILD)/$(1)/eco.sha: FORCE $(BUILD)/$(1)/route.sha flow/scripts/eco.tcl flow/scripts/route_report.tcl $$(ECO_SCRIPT_$(1)) \
  $$(ECO_INPUTS_$(1))
	$$(call stamp)
$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/eco.sha | $(BUILD)/$(1)/route.done
	$$(call run,$(1),$$(or $$(basename $$(notdir $$(firstword $$(ECO_SCRIPT_$(1))))),eco),$(REPAIR_CORNERS))
	$$(call run,$(1),route_report,$(REPAIR_CORNERS))
	touch $$@

$(BUILD)/$(1)/gds.sha: FORCE $(BUILD)/$(1)/eco.sha flow/scripts/gds.sh $$(GDS_INPUTS_$(1))
	$$(call stamp)
$(BUILD)/$(1)/gds.done: $(BUILD)/$(1)/gds.sha | $(BUILD)/$(1)/eco.done
	flow/scripts/gds.sh $(1) $(BUILD)/$(1) $$(GDS_LEFS_$(1)) > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	touch $$@
endef

# one openroad session per stage, logged beside its database
define run
	env $(call STAGE_ENV,$(1)) CORNERS="$(or $(3),slow)" /usr/bin/time -f 'elapsed %e s, peak %M kB' \
	  $(OPENROAD) flow/scripts/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
	@tail -1 $(BUILD)/$(1)/$(2).log
endef

PDN_zsic_basis := pdn_partition
PDN_zsic_lane := pdn_partition
PDN_zsic := pdn_top

# the top's clock distribution is a trunk with taps and branches, and local trees below the taps
CTS_SCRIPT_zsic := clock_top
GROUTE_SCRIPT_zsic := flow/scripts/groute_top.tcl
ECO_SCRIPT_zsic := flow/scripts/eco_top.tcl flow/scripts/eco_top_round.tcl
CTS_INPUTS_zsic := flow/scripts/clock_levels.tcl flow/scripts/clock_groups.tcl flow/zsic/cts_settings.tcl

# the top's router settings
GROUTE_INPUTS_zsic := flow/zsic/groute_settings.tcl flow/scripts/relevel.tcl flow/scripts/clock_groups.tcl \
  flow/scripts/clock_levels.tcl
ROUTE_INPUTS_zsic := flow/zsic/route_settings.tcl
ECO_INPUTS_zsic := flow/scripts/eco_hold.tcl flow/scripts/extract.tcl flow/zsic/eco_settings.tcl flow/zsic/route_settings.tcl \
  flow/scripts/eco_top_clock.tcl flow/scripts/clock_levels.tcl flow/scripts/clock_groups.tcl

FLOORPLAN_INPUTS_zsic_basis := flow/scripts/partition.tcl
FLOORPLAN_INPUTS_zsic_lane := flow/scripts/partition.tcl
FLOORPLAN_INPUTS_zsic := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views.sha $(BUILD)/$(part)/views.done) \
  $(PLL_VIEWS)/zsic_pll.lef $(PLL_VIEWS)/zsic_pll_ss.lib $(PLL_VIEWS)/zsic_pll_ff.lib

# the top's GDS holds the partitions' own
GDS_INPUTS_zsic := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/gds.sha $(BUILD)/$(part)/gds.done)
GDS_LEFS_zsic = $(foreach part,$(PARTITIONS),$(abspath $(BUILD)/$(part)/$(part).lef))

$(foreach name,$(LEVELS),$(eval $(call level,$(name))))
$(foreach name,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(stage)-$(name): $(BUILD)/$(name)/$(stage).done)))

# abstract and timing views of a routed partition, one corner a session
define views
.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/views.done
$(BUILD)/$(1)/views.sha: FORCE $(BUILD)/$(1)/eco.sha flow/scripts/abstract.tcl flow/scripts/abstract_bands.py \
  flow/scripts/timing_view.tcl $$(VIEW_SDC_$(1))
	$$(call stamp)
$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/views.sha | $(BUILD)/$(1)/eco.done
	$$(call run,$(1),abstract)
	$$(PYTHON) flow/scripts/abstract_bands.py $(BUILD)/$(1)/abstract_raw.lef $(BUILD)/$(1)/bands.txt $(BUILD)/$(1)/$(1).lef
	$$(call run_view,$(1),slow)
	$$(call run_view,$(1),typical)
	$$(call run_view,$(1),fast)
	touch $$@
endef
run_view = env CORNER=$(2) $(call STAGE_ENV,$(1)) SDC_FILES="$(VIEW_SDC_$(1))" $(OPENROAD) flow/scripts/timing_view.tcl > $(BUILD)/$(1)/timing_view_$(2).log 2>&1

$(foreach part,$(PARTITIONS),$(eval $(call views,$(part))))



# Checks of every landing. The parts run in parallel, and each keeps its own log under build/ci.
CI_JOBS ?= 6
CI_LOGS := $(BUILD)/ci
SIGNOFF := signoff run

CI_PARTS := $(foreach level,$(LEVELS),ci-function-$(level) ci-early-$(level)) ci-mutants \
  ci-model ci-solver ci-floorplan ci-fourstate

.PHONY: ci ci-parts $(CI_PARTS)
ci:
	@mkdir -p $(CI_LOGS)
	/usr/bin/time -f 'ci: elapsed %e s' $(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-parts

ci-parts: $(CI_PARTS)

define ci_level
ci-function-$(1):
	$(SIGNOFF) signoff/$(1).toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci-$(1)-function > $(CI_LOGS)/function-$(1).log 2>&1 \
	  || { tail -20 $(CI_LOGS)/function-$(1).log; exit 1; }
	@tail -1 $(CI_LOGS)/function-$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level))))

ci-mutants:
	$(SIGNOFF) signoff/zsic.toml --only mutants --out $(BUILD)/signoff/ci-zsic-mutants > $(CI_LOGS)/mutants.log 2>&1 \
	  || { tail -20 $(CI_LOGS)/mutants.log; exit 1; }
	@tail -1 $(CI_LOGS)/mutants.log

# the basis unit is placed; the lane and the top are judged on their netlists
ci-early-zsic_basis: gplace-zsic_basis
	$(SIGNOFF) signoff/zsic_basis.toml --early $(BUILD)/zsic_basis/gplace.odb --out $(BUILD)/signoff/ci-zsic_basis-early \
	  > $(CI_LOGS)/early-zsic_basis.log 2>&1 || { tail -20 $(CI_LOGS)/early-zsic_basis.log; exit 1; }
	@tail -1 $(CI_LOGS)/early-zsic_basis.log
ci-early-zsic_lane ci-early-zsic: ci-early-%: synth-%
	$(SIGNOFF) signoff/$*.toml --early $(BUILD)/$*/synth.v --out $(BUILD)/signoff/ci-$*-early \
	  > $(CI_LOGS)/early-$*.log 2>&1 || { tail -20 $(CI_LOGS)/early-$*.log; exit 1; }
	@tail -1 $(CI_LOGS)/early-$*.log

ci-model:
	$(PYTHON) model/test_model.py > $(CI_LOGS)/model.log 2>&1 || { tail -20 $(CI_LOGS)/model.log; exit 1; }
ci-solver:
	$(PYTHON) model/test_solver.py > $(CI_LOGS)/solver.log 2>&1 || { tail -20 $(CI_LOGS)/solver.log; exit 1; }
ci-floorplan: gplace-zsic_basis
	$(PYTHON) scripts/check_floorplan.py zsic_basis $(BUILD)/zsic_basis/gplace.odb > $(CI_LOGS)/floorplan.log 2>&1 \
	  || { tail -20 $(CI_LOGS)/floorplan.log; exit 1; }
ci-fourstate:
	scripts/fourstate.sh > $(CI_LOGS)/fourstate.log 2>&1 || { tail -20 $(CI_LOGS)/fourstate.log; exit 1; }

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# Sign-off of every level from a clean build, partitions first since the top reads their runs,
# then the project's own checks. Every part runs, and the target fails if any did.
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SIGNOFF_CHECKS :=

# scan shift through every chain, on the routed netlists
SCAN_LEVELS_zsic_basis := zsic_basis
SCAN_LEVELS_zsic_lane := zsic_lane
SCAN_LEVELS_zsic := zsic zsic_basis zsic_lane
# the PLL's reference is timed in shift mode for the lock bound, and shifts nothing
SCAN_FLUSH_OPTIONS_zsic := --idle-clock ref_clk
SIGNOFF_CHECKS += $(addprefix scan-flush-,$(LEVELS))
define scan_flush
.PHONY: scan-flush-$(1)
scan-flush-$(1): $(foreach n,$(SCAN_LEVELS_$(1)),$(BUILD)/$(n)/eco.done)
	@mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON) scripts/scan_flush.py $(1) $(foreach n,$(SCAN_LEVELS_$(1)),$(BUILD)/$(n)/final.v) $(SCAN_FLUSH_OPTIONS_$(1)) \
	  > $(SIGNOFF_LOGS)/scan-flush-$(1).log 2>&1 || { tail -20 $(SIGNOFF_LOGS)/scan-flush-$(1).log; exit 1; }
	@tail -1 $(SIGNOFF_LOGS)/scan-flush-$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_flush,$(level))))

# floorplan, scan, SLVT, keep-out, PLL routing, analog supply and M6 bands on the routed layouts
SIGNOFF_CHECKS += $(addprefix check-layout-,$(LEVELS)) check-fourstate
LAYOUT_OPTIONS_zsic = --gds $(BUILD)/zsic/final.gds
define check_layout
.PHONY: check-layout-$(1)
check-layout-$(1): $(BUILD)/$(1)/gds.done
	@mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON) scripts/check_floorplan.py --routed $(1) $(BUILD)/$(1)/final.odb $$(LAYOUT_OPTIONS_$(1)) \
	  > $(SIGNOFF_LOGS)/check-layout-$(1).log 2>&1 || { tail -20 $(SIGNOFF_LOGS)/check-layout-$(1).log; exit 1; }
	@tail -1 $(SIGNOFF_LOGS)/check-layout-$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call check_layout,$(level))))

# flat timing across both levels, and insertion and skew from the PLL pin, on sign-off's netlists and parasitics
SIGNOFF_CHECKS += flat-timing clock-insertion
.PHONY: flat-timing clock-insertion
flat-timing:
	@mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON) scripts/flat_timing.py --reports $(SIGNOFF_LOGS)/flat > $(SIGNOFF_LOGS)/flat-timing.log 2>&1 || { tail -40 $(SIGNOFF_LOGS)/flat-timing.log; exit 1; }
	@tail -1 $(SIGNOFF_LOGS)/flat-timing.log
clock-insertion:
	@mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON) scripts/flat_timing.py --insertion > $(SIGNOFF_LOGS)/clock-insertion.log 2>&1 || { tail -40 $(SIGNOFF_LOGS)/clock-insertion.log; exit 1; }
	@tail -1 $(SIGNOFF_LOGS)/clock-insertion.log

# The same at the top's tree and global-route stages, on that stage's estimated parasitics at SS
# and FF, with the partitions' routed netlists and parasitics. Detailed routing starts only once
# the global-route figures hold.
.PHONY: clock-insertion-cts clock-insertion-groute
clock-insertion-cts clock-insertion-groute: clock-insertion-%:
	@mkdir -p $(SIGNOFF_LOGS)
	ln -sf $*_slow.spef $(BUILD)/zsic/$*_SS.spef
	ln -sf $*_fast.spef $(BUILD)/zsic/$*_FF.spef
	$(PYTHON) scripts/flat_timing.py --insertion --corner SS --corner FF --out $(BUILD)/flat/insertion-$* \
	  --odb zsic=$(BUILD)/zsic/$*.odb --spef 'zsic=$(BUILD)/zsic/$*_{corner}.spef' \
	  $(foreach part,$(PARTITIONS),--netlist $(part)=$(BUILD)/$(part)/final.v --spef $(part)=$(BUILD)/$(part)/final.spef) \
	  > $(SIGNOFF_LOGS)/clock-insertion-$*.log 2>&1 || { tail -40 $(SIGNOFF_LOGS)/clock-insertion-$*.log; exit 1; }
	@tail -1 $(SIGNOFF_LOGS)/clock-insertion-$*.log

.PHONY: check-fourstate
check-fourstate:
	@mkdir -p $(SIGNOFF_LOGS)
	scripts/fourstate.sh > $(SIGNOFF_LOGS)/fourstate.log 2>&1 || { tail -20 $(SIGNOFF_LOGS)/fourstate.log; exit 1; }
	@tail -1 $(SIGNOFF_LOGS)/fourstate.log

.PHONY: signoff signoff-build signoff-checks
signoff-build: gds-zsic $(addprefix views-,$(PARTITIONS))

signoff: signoff-build
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) signoff/$$level.toml --out $(BUILD)/signoff/$$level > $(SIGNOFF_LOGS)/$$level.log 2>&1 || status=1; \
	  echo "$$level: $$(tail -1 $(SIGNOFF_LOGS)/$$level.log)"; \
	done; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	exit $$status

signoff-checks: $(SIGNOFF_CHECKS)

# The release bars at every level, on the build that make signoff judged. An open item fails here.
RELEASE_LEVELS ?= $(LEVELS)
.PHONY: release
release:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for level in $(RELEASE_LEVELS); do \
	  $(SIGNOFF) signoff/$$level.toml --release --out $(BUILD)/signoff/release-$$level > $(SIGNOFF_LOGS)/release-$$level.log 2>&1 || status=1; \
	  echo "$$level: $$(tail -1 $(SIGNOFF_LOGS)/release-$$level.log)"; \
	done; \
	exit $$status

# Hand-off views for chip integration. The netlists and parasitics are those that sign-off
# judged, so make signoff must have run. The top's abstract covers every layer that it uses.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
TOP_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/zsic/zsic_$(corner).lib)
.PHONY: handoff
$(BUILD)/zsic/zsic.lef: $(BUILD)/zsic/gds.done
	$(call run,zsic,abstract)
	cp $(BUILD)/zsic/abstract_raw.lef $@

# timing view of the top, one corner a session
$(BUILD)/zsic/zsic_%.lib: $(BUILD)/zsic/eco.done flow/scripts/load.tcl flow/scripts/top_timing_view.tcl $(VIEW_SDC_zsic) \
  $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views.done) $(wildcard $(PLL_VIEWS)/zsic_pll_*.lib)
	env CORNER=$* $(call STAGE_ENV,zsic) SDC_FILES="$(VIEW_SDC_zsic)" $(call OPENROAD,zsic) flow/scripts/top_timing_view.tcl \
	  > $(BUILD)/zsic/timing_view_$*.log 2>&1 || { tail -20 $(BUILD)/zsic/timing_view_$*.log; exit 1; }
	@tail -1 $(BUILD)/zsic/timing_view_$*.log

handoff: $(BUILD)/zsic/zsic.lef $(TOP_VIEWS) $(addprefix views-,$(PARTITIONS))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/reports $(HANDOFF)/model \
	  $(addprefix $(HANDOFF)/spef/,$(HANDOFF_CORNERS)) $(addprefix $(HANDOFF)/sdc/,$(LEVELS))
	cp $(BUILD)/zsic/final.gds $(HANDOFF)/gds/zsic.gds
	$(PYTHON) scripts/check_gds_assembly.py --gds $(BUILD)/zsic/final.gds --def $(BUILD)/zsic/final.def \
	  > $(HANDOFF)/reports/gds-assembly.log 2>&1 || { cat $(HANDOFF)/reports/gds-assembly.log; exit 1; }
	cp $(BUILD)/zsic/zsic.lef $(PLL_VIEWS)/zsic_pll.lef $(HANDOFF)/lef/
	cp macros/models/zsic_pll.sv $(HANDOFF)/model/
	cp doc/budgets.rst $(HANDOFF)/reports/partition_budgets.rst
	cp $(TOP_VIEWS) $(PLL_VIEWS)/zsic_pll_ss.lib $(PLL_VIEWS)/zsic_pll_tt.lib $(PLL_VIEWS)/zsic_pll_ff.lib $(HANDOFF)/lib/
	for part in $(PARTITIONS); do \
	  cp $(BUILD)/$$part/$$part.lef $(HANDOFF)/lef/ && \
	  cp $(BUILD)/$$part/$${part}_slow.lib $(BUILD)/$$part/$${part}_typical.lib $(BUILD)/$$part/$${part}_fast.lib $(HANDOFF)/lib/ || exit 1; \
	done
	for level in $(LEVELS); do \
	  cp constraints/$$level/core.sdc constraints/$$level/func.sdc constraints/$$level/shift.sdc $(HANDOFF)/sdc/$$level/ || exit 1; \
	  test -d $(BUILD)/signoff/$$level/parasitics || { echo "handoff: no sign-off run of $$level, run make signoff first"; exit 1; }; \
	  cp $(BUILD)/signoff/$$level/layout/final.v $(HANDOFF)/netlist/$$level.v || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD)/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/spef/$$corner/$$level.spef || exit 1; \
	  done; \
	done
	cp $(SIGNOFF_LOGS)/flat-timing.log $(SIGNOFF_LOGS)/clock-insertion.log $(HANDOFF)/reports/ && \
	  cp -r $(SIGNOFF_LOGS)/flat $(HANDOFF)/reports/ || \
	  { echo "handoff: no flat timing reports, run make signoff first"; exit 1; }
	$(PYTHON) scripts/check_handoff.py $(HANDOFF) > $(BUILD)/handoff-check.log 2>&1 || { cat $(BUILD)/handoff-check.log; exit 1; }
	@tail -1 $(BUILD)/handoff-check.log

# the delivered top placed, supplied, routed and timed in a parent outline, as an integrator would
.PHONY: integration-test
integration-test:
	$(PYTHON) scripts/integration_test.py $(HANDOFF) --output $(BUILD)/integration --threads $(NUM_CORES)

# Layout pictures in runs/, which are committed, so these rules are their generator. The tree's
# picture is drawn from the top's database after any stage from cts on (make clock-picture STAGE=cts).
PICTURES := $(BUILD)/pictures
PICTURE_CLOCKS_zsic := trunk
PICTURE_OPTIONS_zsic_basis := --bands $(BUILD)/zsic_basis/bands.txt
PICTURE_OPTIONS_zsic_lane := --bands $(BUILD)/zsic_lane/bands.txt

# database, picture, clock nets drawn (none, trunk or all), drawing options
define draw_picture
	@mkdir -p $(PICTURES)
	env DATABASE=$(1) SHAPES=$(PICTURES)/$(2).txt CLOCK_NETS=$(3) openroad -no_init -no_splash -exit scripts/layout_shapes.tcl \
	  > $(PICTURES)/$(2).log 2>&1 || { tail -20 $(PICTURES)/$(2).log; exit 1; }
	@tail -1 $(PICTURES)/$(2).log
	$(PYTHON) scripts/layout_picture.py $(PICTURES)/$(2).txt runs/$(2).png $(4)
endef
define picture
.PHONY: picture-$(1)
picture-$(1):
	$$(call draw_picture,$(BUILD)/$(1)/final.odb,$(1)_layout,$(or $(PICTURE_CLOCKS_$(1)),none),$(PICTURE_OPTIONS_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call picture,$(level))))

.PHONY: pictures clock-picture
pictures: $(addprefix picture-,$(LEVELS))
clock-picture:
	$(call draw_picture,$(BUILD)/zsic/$(or $(STAGE),final).odb,clock_tree,all)
