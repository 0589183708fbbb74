# Flow constraints: the bist mode, which times everything in func as well
source $::env(PROJECT_DIR)/constraints/bist.sdc
