# Content stamps
#
# A stage depends on a stamp that holds the checksum of its inputs. The stamp is rewritten only when
# that checksum changes, so a fresh checkout or a restored build folder reruns nothing whose inputs
# are unchanged.
#
#   $(eval $(call content_stamp,build/level/stage.sum,input files))

define content_stamp
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef
