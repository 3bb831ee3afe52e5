# Tool commands of the flow; nothing outside tools/ names them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

# Synthesis: the script reads SYNTH_RTL, SYNTH_SDC, SYNTH_SDC_DIRS and SYNTH_OUT
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(GATESYN) $(SYNTH_SCRIPT)

# Layout stages: OpenROAD Tcl on the router's command line, with the
# router's own options and commands in a settings hook
export FLOW_HOOK_SETTINGS := tools/layout_options.tcl
PNR_RUN = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# GDS: KLayout merges the kit's cell layouts into the final DEF
KLAYOUT ?= klayout
STREAM_RUN = $(KLAYOUT) -zz

# Pictures need OpenROAD's own viewer, which the router lacks
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit

# Equivalence of a layout netlist against the RTL
EQUIVALENCE_RUN = tools/equivalence.sh

# Versions, for the run records
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version; $(OPENROAD) -version

# Register census: synthesis with every enable as a clock gate
CENSUS_SCRIPT := tools/census.tcl
CENSUS_RUN = $(GATESYN) $(CENSUS_SCRIPT)

# Synthesis of an ECO's patched copy: the settings of the mainline, built for
# speed
ECO_SYNTH_SCRIPT := tools/eco_synth.tcl
ECO_SYNTH_RUN = $(GATESYN) $(ECO_SYNTH_SCRIPT)
