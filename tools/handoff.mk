HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 900

# Each macro runs one session and leaves its status to the caller, so that
# a test can expect a failure.
handoff_router = timeout $(HANDOFF_TIMEOUT) laypnr -threads $(HANDOFF_THREADS) -no_splash -exit

# run_handoff_abstract LEVEL,FOLDER,LOG: the top's abstract from its final
# database
run_handoff_abstract = LEVEL=$(1) HANDOFF_DIR=$(2) $(handoff_router) flow/stages/handoff_abstract.tcl > $(3) 2>&1

# run_handoff_flat TASK,DESIGN,PARTITIONS,MODE,CORNER,FOLDER,LOG[,LEVEL]:
# the block timed flat from the hand-off netlists and one corner's SPEF
# files, to check the mode's SDC, or to write it or the corner's timing
# model from the constraints of LEVEL. The timer only warns of an SDC object
# that it cannot find, so such a warning fails the run.
run_handoff_flat = HANDOFF_TASK=$(1) HANDOFF_DESIGN=$(2) HANDOFF_PARTITIONS="$(3)" SIGNOFF_MODE=$(4) CORNER=$(5) \
  HANDOFF_DIR=$(6) $(if $(8),LEVEL=$(8)) $(handoff_router) scripts/handoff_flat.tcl > $(7) 2>&1 \
  && ! grep '^\[WARNING STA-[0-9]*\] .* not found' $(7)

# run_handoff_block DESIGN,CORNER,FOLDER,LOG: the abstract and one corner's
# timing model read into the timer under tests/cases/handoff_top.v
run_handoff_block = HANDOFF_DESIGN=$(1) CORNER=$(2) HANDOFF_DIR=$(3) \
  $(handoff_router) scripts/handoff_block.tcl > $(4) 2>&1
