# Setup repair at placement

# Repair setup with placement parasitics before legalization. Synthesis maps
# with ideal wires, and without this step the placed design of 0b6c797 missed
# by 298 ps (TNS -197 ns). Ten passes over every violating endpoint took four
# minutes and left -45 ps (TNS -0.1 ns), mostly by moving about 750 cells on
# the worst paths from RVT to LVT.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 100 -max_passes 10 -skip_last_gasp
report_tns
report_wns
