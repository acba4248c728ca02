# project make targets reach the tools only through these names

# simulation: $(call sim,FILE_LIST,TOP,PLUSARGS)
sim = poppy sim -f $(1) --top $(2) $(3)

# simulation from a random two-state start: $(call sim_random,FILE_LIST,TOP,SEED,MODULE,PLUSARGS)
sim_random = poppy sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module $(4) $(5)
