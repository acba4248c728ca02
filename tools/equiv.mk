# equivalence of the last netlist of the flow with the RTL: make equiv [EQ_NETLIST=FILE]

EQ_NETLIST ?= $(SYNTH_DIR)/brx_chip.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR = $(shell readlink -f build)/eq
EQ_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBERTY = $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(EQ_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach macro,2P_512x32 2P_256x32 1P_64x64 1P_256x16,$(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

# the checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down; scan_out is dropped from
# both sides because the RTL ties it low and the chains drive it (its pads'
# inputs are tied low in the netlist's copy), and the placed bond pads, which
# are only metal on the pad pins, are dropped too; the checker takes pads for
# boxes, so scan_en's pad becomes a wire in both copies and the held 0 reaches
# the scan enables
.PHONY: equiv
equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(call eq_reference,$(PRED_ORDER),$(EQ_DIR)/in/ref.v,$(EQ_LIBERTY),$(SYNTH_RTL))
	perl -0pe 's/(module\s+brx_chip\s*\()(.*?)(\)\s*;)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/se; \
	           s/\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;/wire$$1 scan_out;/; \
	           s/^\s*bondpad_70x70\s+\S+\s*\([^;]*\);\n//mg; \
	           s/(\bu_pad_scan_out_\d+\s*\(\s*\.c2p\()[^)]*\)/$${1}1'"'"'b0)/g' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	perl -0pi -e 's/sg13g2_IOPadIn\s+u_pad_scan_en\s*\(\s*\.p2c\(\s*([^)]*?)\s*\)\s*,\s*\.pad\(scan_en\)\s*\);/assign $$1 = scan_en;/s' \
	  $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/net.v
	grep -q 'assign .* = scan_en;' $(EQ_DIR)/in/ref.v && grep -q 'assign .* = scan_en;' $(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$$(echo $(EQ_LIBERTY) | sed 's/ /, /g')|" tools/equiv.yaml > $(EQ_DIR)/job.yaml
	$(call equivalence,$(EQ_DIR))
