# ============================================================================
# checks.mk : scan shift, pin comparison, path shares, views and antennas
# ============================================================================

REV           ?= a0
CHECKS_PYTHON ?= python3

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The checkpoint is copied first, so that a stage rerun in the revision's
# folder cannot change it while its netlist is written.
SCAN_CHECKPOINT    = $(or $(CHECKPOINT),11_final.odb)
SCAN_SOURCE_DIR   ?= build/$(REV)
SCAN_SHIFT_DIR    ?= build/scan_shift/$(REV)_$(basename $(SCAN_CHECKPOINT))
SCAN_SHIFT_TIMEOUT ?= 3600

.PHONY: scan-shift compare-pins check-views

scan-shift:
	@test -f $(SCAN_SOURCE_DIR)/$(SCAN_CHECKPOINT) || { echo "FAIL scan_shift: $(SCAN_SOURCE_DIR)/$(SCAN_CHECKPOINT) not found"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_DIR)
	cp $(SCAN_SOURCE_DIR)/$(SCAN_CHECKPOINT) $(SCAN_SHIFT_DIR)/$(SCAN_CHECKPOINT)
	$(CHECKS_PYTHON) scripts/scan_shift.py --odb $(SCAN_SHIFT_DIR)/$(SCAN_CHECKPOINT) \
	  --work $(SCAN_SHIFT_DIR) --timeout $(SCAN_SHIFT_TIMEOUT)

# ----------------------------------------------------------------------------
# Pin comparison
# ----------------------------------------------------------------------------

PINS_A0_DEF ?= build/a0/11_final.def
PINS_B0_DEF ?= build/b0/11_final.def

compare-pins:
	$(CHECKS_PYTHON) scripts/compare_pins.py $(PINS_A0_DEF) $(PINS_B0_DEF)

# ----------------------------------------------------------------------------
# Worst paths by logic and wire
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, each in a session of
# its own, on the final checkpoint and its extracted parasitics.
SHARES_CHECKPOINT ?= 11_final.odb

.PHONY: path-shares
path-shares:
	@for corner in slow fast; do \
	  REV=$(REV) TOP=satl THREADS=$(THREADS) BUILD_DIR=build/$(REV) CORNER=$$corner MODE=func \
	  CHECKPOINT=$(SHARES_CHECKPOINT) SPEF=build/$(REV)/11_final_$$corner.spef \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/path_shares.tcl | grep '^path_shares' || exit 1; \
	done

# ----------------------------------------------------------------------------
# Hand-off views against the layout and flat timing
# ----------------------------------------------------------------------------

check-views:
	$(CHECKS_PYTHON) scripts/check_views.py --views build/$(REV)/views --def build/$(REV)/11_final.def \
	  --work build/$(REV)/check_views --threads $(THREADS)

# ----------------------------------------------------------------------------
# Stricter antenna deck on the final GDS
# ----------------------------------------------------------------------------

# The kit's antenna deck credits a gate with any diode or driver on its
# net, also one that only a higher metal joins. The stricter copy, made
# at run time by the sed recipe of the sign-off command's closing notes,
# credits a diode only at the layers that join it, and so reads the
# ratios that a long wire builds up before the driver is joined, as at the
# SRAM inputs. A ratio up to 10% over the rule's limit may stand
# (scripts/check_antenna_strict.py). A substitution that finds nothing to
# replace stops the target, since the copy would then not be stricter.
# The deck takes about 35 minutes a layout on one thread, so it runs
# beside make signoff (make antenna-strict REV=a0), not in CI. The deck
# reads a relative report path from the GDS's folder, and KLayout exits
# with 0 after an error in the deck, so the paths are absolute and the
# log is read for errors.
# Each revision writes its own copy of the deck, so that two runs side by
# side do not write the same file.
ANTENNA_DECK_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT_GDS   ?= build/$(REV)/11_final.gds
ANTENNA_STRICT_DIR   ?= build/antenna_strict/$(REV)
ANTENNA_STRICT_DECK   = $(ANTENNA_STRICT_DIR)/antenna_strict.drc
ANTENNA_STRICT_THREADS ?= 2

.PHONY: antenna-strict
$(ANTENNA_STRICT_DECK): $(ANTENNA_DECK_DIR)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" $< > $@.new
	@for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	  "script_dir = '$(ANTENNA_DECK_DIR)'"; do \
	  grep -qF "$$pattern" $@.new || { echo "FAIL antenna_strict: the deck has no line to make stricter for: $$pattern"; rm -f $@.new; exit 1; }; \
	done
	@mv $@.new $@

antenna-strict: $(ANTENNA_STRICT_DECK)
	@test -f $(ANTENNA_STRICT_GDS) || { echo "FAIL antenna_strict: $(ANTENNA_STRICT_GDS) not found"; exit 1; }
	@mkdir -p $(ANTENNA_STRICT_DIR)
	@rm -f $(ANTENNA_STRICT_DIR)/antenna_strict.lyrdb
	klayout -b -r $(ANTENNA_STRICT_DECK) -rd input=$(abspath $(ANTENNA_STRICT_GDS)) -rd topcell=$(SATL_TOP) \
	  -rd report=$(abspath $(ANTENNA_STRICT_DIR))/antenna_strict.lyrdb -rd threads=$(ANTENNA_STRICT_THREADS) \
	  > $(ANTENNA_STRICT_DIR)/antenna_strict.log 2>&1 \
	  || { tail -n 20 $(ANTENNA_STRICT_DIR)/antenna_strict.log; echo "FAIL antenna_strict: the deck stopped"; exit 1; }
	@! grep -n '^ERROR' $(ANTENNA_STRICT_DIR)/antenna_strict.log \
	  || { echo "FAIL antenna_strict: the deck reported an error (KLayout exits 0 on it)"; exit 1; }
	$(CHECKS_PYTHON) scripts/check_antenna_strict.py $(ANTENNA_STRICT_DIR)/antenna_strict.lyrdb

