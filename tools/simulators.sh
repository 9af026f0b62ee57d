# Simulator commands for the unit test scripts

# Four-state simulator: takes -F LIST, --top TOP, --seed N and plusargs
FOUR_STATE_SIM="poppy sim"
