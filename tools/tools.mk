# project make targets reach the tools only through these names

# simulation: $(call sim,FILE_LIST,TOP,PLUSARGS)
sim = poppy sim -f $(1) --top $(2) $(3)

# simulation from a random two-state start: $(call sim_random,FILE_LIST,TOP,SEED,MODULE,PLUSARGS)
sim_random = poppy sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module $(4) $(5)

# synthesis of brx_chip: $(call synthesize,PRED_ORDER,OUT_DIR)
synthesize = gatesyn tools/synth.tcl $(1) $(2)

# reference of the RTL for equivalence: $(call eq_reference,PRED_ORDER,OUT_FILE,LIBERTY_FILES,SOURCES)
eq_reference = gatesyn ref --top brx_chip -G PRED_ORDER=$(1) $(addprefix --lib ,$(3)) --remove-port scan_out -o $(2) --findings $(2).findings $(4)

# equivalence of a netlist with that reference: $(call equivalence,JOB_DIR)
equivalence = cd $(1) && eqcheck --config job.yaml

# four-state netlist simulation from X with the kit's cell models, cell timing off: $(call sim_netlist,FILE_LIST,TOP,PLUSARGS)
sim_netlist = poppy sim -f $(1) --top $(2) -nospecify $(3)

# netlist simulation that writes the switching activity of one scope as SAIF: $(call sim_activity,FILE_LIST,TOP,SAIF,SCOPE,PLUSARGS)
sim_activity = poppy sim -f $(1) --top $(2) -nospecify --activity $(3) --activity-scope $(4) $(5)
