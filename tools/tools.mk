# KITS
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Threshold flavours that synthesis may use on ASAP7, main flavour first.
ASAP7_VTS = $(or $(ASAP7_VTS_$(LEVEL)),LVT RVT)
SYNTH_DONT_USE = $(SYNTH_DONT_USE_$(LEVEL))
export ASAP7_VTS SYNTH_DONT_USE

# SYNTHESIS
# $(call synthesize,KIT,OUT,SDC,SOURCES): netlist OUT/wmv.v, stages for the equivalence check in OUT/stages.
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) 2>&1 | tee $(2).log

# EQUIVALENCE
# $(call prove_equal,KIT,NETLIST,STAGES,WORK,SOURCES): proves NETLIST equal to the RTL; only exit 0 passes.
EQCHECK_BUDGET_S ?= 1800
export EQCHECK_BUDGET_S
prove_equal = tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5) 2>&1 | tee $(4).log

# LAYOUT
# The layout flow runs its scripts in this session command, which takes OpenROAD's command line.
PNR ?= laypnr -no_init -exit
# Repair on a released database (ECO), with the layout tool's own options
ECO_REPAIR_HOOK ?= tools/eco_repair.tcl

# The hand-off views' timing check runs its script in this session command (it adds -no_init -exit itself).
VIEW_TIMER ?= laypnr

# TOOL VERSIONS
tool_versions = for tool in gatesyn laypnr poppy eqcheck; do printf '%s: ' $$tool; $$tool --version 2>&1 | head -1; done

# SIMULATION
# $(call simulate,FILELIST,TOP,PLUSARGS): four-state run of a file list (cell models with -v), specify blocks off;
# exits non-zero on $error or a failed assertion.
SIM_THREADS ?= 4
simulate = poppy sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3)
