# SIMULATION FOR THE PROJECT CHECKS
# A run that reaches the time limit ends with an error, which fails its check.
SIM_TIME_LIMIT = 3600

# $(call sim_run,LOG,FILE_LIST,TOP,PLUSARGS): a four-state run that exits 1 on $error or a failed assertion.
sim_run = timeout $(SIM_TIME_LIMIT) $(SIM) sim -f $(2) --threads 2 --top $(3) $(4) > $(1) 2>&1

# $(call sim_gates_run,LOG,FILE_LIST,TOP,PLUSARGS): the same with the kit's cell models, whose delays are off.
sim_gates_run = timeout $(SIM_TIME_LIMIT) $(SIM) sim -f $(2) -nospecify --threads 2 --top $(3) $(4) > $(1) 2>&1

# TIMING AND POWER ANALYSIS
STA = sta -no_init -exit
