# Scan shift simulation through every chain of both placed levels

.PHONY: scan-shift scan-shift-final

scan-shift: $(BUILD)/pcl_slice/place.odb $(BUILD)/sortie_pcl/3_place.odb
	@scripts/scan_shift.sh

# the same on the routed databases, with the clock trees and hold buffers
scan-shift-final: $(BUILD)/pcl_slice/final.odb $(BUILD)/sortie_pcl/final.odb
	@STAGE=final scripts/scan_shift.sh
