# Scan shift simulation through every chain of both placed levels

.PHONY: scan-shift

scan-shift: $(BUILD)/pcl_slice/place.odb $(BUILD)/sortie_pcl/3_place.odb
	@scripts/scan_shift.sh
