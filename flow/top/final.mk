# ---------------------------------------------------------------------------
# final.mk : final report and GDS settings of qpc_top
# ---------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl

# The slice GDS is merged once the slice flow has written it. Until then the
# slice cells stay empty in the top's GDS. The register-file macros inside
# the slice have no layout of their own.
SLICE_GDS ?= $(QPC_ROOT)/build/slice/results/asap7/qpc_slice/eco/6_final.gds
ifneq ($(wildcard $(SLICE_GDS)),)
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = (qpc_slice|fake.*)
endif
