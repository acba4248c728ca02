# synthesis of brx_chip: make synth [PRED_ORDER=N] [SYNTH_DIR=DIR]

PRED_ORDER ?= 8
SYNTH_DIR ?= build/synth
SYNTH_RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_SDC := $(wildcard constraints/*.sdc)

.PHONY: synth
synth: $(SYNTH_DIR)/brx_chip.v $(SYNTH_DIR)/brx_chip.sdc

$(SYNTH_DIR)/brx_chip.v: tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(PRED_ORDER),$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cell_count.txt

# the flow copies its SDC away from constraints/, so the files that func.sdc
# sources are written into one file
$(SYNTH_DIR)/brx_chip.sdc: $(SYNTH_SDC)
	mkdir -p $(SYNTH_DIR)
	awk '/^source \[file join \[file dirname \[info script\]\] [a-z_]+\.sdc\]$$/ { \
	       file = "constraints/" substr($$NF, 1, length($$NF) - 1); \
	       while ((getline line < file) > 0) print line; close(file); next } { print }' \
	    constraints/func.sdc > $@
