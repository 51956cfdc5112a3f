# ROUTE REPAIR MARGIN
# Global-route parasitics read long single wires up to 0.8 ns better than the routed
# extraction (an xor2_1 into a register 410 um away in u_cov), so the repair after global
# routing aims for 0.3 ns of setup slack.
set ::env(SETUP_SLACK_MARGIN) 0.3
