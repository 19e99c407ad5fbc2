# ============================================================================
# config.mk
# Flow settings shared by every make target
# ============================================================================

BUILD    ?= build/pallene
SDC_FILE ?= constraints/func.sdc
OPENROAD ?= openroad -no_init -threads 8 -exit
KLAYOUT  ?= klayout -zz
# Python with the klayout module, for the own checks' test layouts
PYTHON_EXE ?= python3
YOSYS    ?= yosys

# Sources from design.json, else every file in rtl/
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

export BUILD SDC_FILE RTL_FILES
