# Simulator of the project's own checks

SIM_RUN := tools/sim_run.sh
SIM_FILES := tools/sim.mk tools/sim_run.sh
