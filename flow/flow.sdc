# the flow reads a copy of its SDC from the results folder, where the functional constraints could not
# find the files they source beside them, so they are read from their own place
source $::env(PROJECT_DIR)/constraints/func.sdc
