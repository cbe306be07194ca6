# vcor_part: settings after synthesis

# Setup repair aims 30 ps above zero: a partition pin's budget must keep 30 ps
# on each side in every placed context (Valaam-COR implementation plan,
# "Budgets"), and the partition's side of a budgeted path is closed here
SETUP_SLACK_MARGIN := 30
