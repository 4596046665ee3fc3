# The whole configuration of mdet, with the power and drop checks run on
# packets of one data symbol instead of the power virus: the workload that
# draws the most power (doc/design_review.rst, DR-06). Only the power and ir
# groups are run from it:
#   signoff run signoff/mdet_len1.toml --only power,ir --out build/signoff/len1
include = "signoff/mdet.toml"
name = "mdet-len1"

[power]
workload = "test=workload +workload_case=virus_len1"
