# Setup repair after placement

# Repair setup on placement parasitics, before the legalizer settles the new cells
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose
