# Layout files as make prerequisites, in this build's own flow folder only

# the file whose rule builds the judged layout
FINAL_TARGET ?= $(FLOW_RESULTS)/6_final.gds

# With FLOW_WORK naming another build's flow folder, no layout file may be a
# prerequisite: make could judge that build's files out of date and start its
# flow there, whose first stage empties the folder. A check then only reads
# the files and fails on a missing one.
# $(call own_layout,FILES): FILES in this build, nothing in another
own_layout = $(if $(filter $(abspath $(BUILD)/orfs),$(abspath $(FLOW_WORK))),$(1))

# $(call require_files,TARGET,FILES): fails naming the first missing file
require_files = for file in $(2); do test -f "$$file" || { echo "FAIL $(1): no $$file"; exit 1; }; done
