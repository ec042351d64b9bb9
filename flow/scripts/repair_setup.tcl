# Setup repair after placement

# The stock place stage only repairs slew and capacitance. Repair setup here on placement
# parasitics, ahead of legalisation, so that the placed database meets the placement target.
puts "Repairing setup on placement parasitics"
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_tns
report_wns
