# Tools that run the flow, and their options

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# Synthesis of a change's own logic onto the spare cells' functions
SPARE_SYNTH_SCRIPT := tools/spare_synth.tcl
LAYOUT := laypnr -exit -no_splash
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
GDS_MERGE := $(or $(PYTHON_EXE),python3)
FLOW_HOOKS := tools/hooks

synth_command = $(SYNTH) $(SYNTH_SCRIPT)
spare_synth_command = $(SYNTH) $(SPARE_SYNTH_SCRIPT)
layout_command = $(LAYOUT) $(1)
picture_command = $(PICTURE) $(1)

TOOL_FILES := $(SYNTH_SCRIPT) $(wildcard $(FLOW_HOOKS)/*.tcl)
