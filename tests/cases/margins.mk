# Repair margins of the stage margin test
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
