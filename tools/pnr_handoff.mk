# laypnr runs the hand-off sessions of flow/handoff.mk, one view set or corner a session
HANDOFF_TIMEOUT ?= 1800
handoff_session = timeout $(HANDOFF_TIMEOUT) $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# The placement hook leaves set_signoff_aim in the database, and write_timing_model
# would then carry its late-data share and crosstalk factors into the arcs (at TT,
# lookup_ready's late clock-to-output 539 ps against 490 ps plain, its early one
# 292 ps against 347 ps). The views are timed plainly, as OpenSTA times them at the top.
export HANDOFF_TIMING_COMMANDS = set_signoff_aim -off
PNR_HANDOFF_HOOKS = tools/pnr_handoff.mk
