# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
SIGNOFF := signoff
OPENROAD := openroad

# The design tools come with the machine and have no package, so a missing one stops the run.
define check_tools
for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF) $(OPENROAD) verilator; do \
  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
done
test -d "$(FLOW_HOME)/platforms/asap7" || { echo "FLOW_HOME has no asap7 platform"; exit 1; }
endef

# PLACE AND ROUTE
# One thread count keeps the layout runs repeatable.
PNR_THREADS := 4
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit
OPENROAD_RUN = $(OPENROAD) -no_splash -exit

# SYNTHESIS
SYNTH_THREADS := 8
SYNTH_FLAVOURS := LVT SLVT
SYNTH_LEAK_PRICE := 0.1
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(KIT_LIBS)/fakeregfile_128x64.lib $(KIT_LIBS)/fakeram_256x128.lib

# $(call synthesize,top,folder,sdc,files,black boxes,resets,macro libraries)
define synthesize
mkdir -p $(2)
$(SYNTH) tools/synth.tcl top $(1) out $(2) sdc $(3) files '$(4)' blackboxes '$(5)' resets '$(6)' macro_libs '$(7)' \
	flavours '$(SYNTH_FLAVOURS)' leak_price $(SYNTH_LEAK_PRICE) threads $(SYNTH_THREADS) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }
grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
endef

# LINT
# The clock gate cell and the macros are declared by their ports, so that the rules can follow the wrappers.
define lint
mkdir -p $(2)
printf 'module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $(2)/cells.sv
printf 'module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out, input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);\nendmodule\n' >> $(2)/cells.sv
printf 'module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out);\nendmodule\n' >> $(2)/cells.sv
$(SYNTH) lint --top $(1) --rules chip --gate ICGx2_ASAP7_75t_L --empty-blackboxes --ours $(2)/cells.sv $(addprefix --ours ,$(4)) $(3)
endef

# SIMULATION
# The scan shift and reset simulations fill in the file list and the top.
DFT_SIM := $(SIM) sim -nospecify -f {files} --top {top}

# The kit models its clock gate only in RVT, so a run-time copy renamed to LVT stands in for the wrapper's cell.
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call simulate,folder,files,top,plusargs)
define simulate
mkdir -p $(1)
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_SEQ_MODEL) > $(1)/cells.v
$(SIM) sim -v $(1)/cells.v -nospecify $(2) --top $(3) $(4) > $(1)/sim.log 2>&1 || { tail -20 $(1)/sim.log; exit 1; }
tail -3 $(1)/sim.log
grep -q '^BENCH PASS' $(1)/sim.log
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder with the
# inputs one level down. The scan outputs leave the reference and become plain wires in a copy of the netlist, and
# scan_en is held at 0.
# The synthesis stages go along as hints, since without them no relation between the registers was found.
EQUIV_LIBS := $(foreach flavour,LVT SLVT RVT,$(KIT_LIBS)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz $(KIT_LIBS)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT_LIBS)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz $(KIT_LIBS)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
comma := ,
empty :=
space := $(empty) $(empty)

# $(call prove,top,folder,netlist,rtl files,clock,synthesis stages)
define prove
rm -rf $(2) && mkdir -p $(2)/in
cp -r $(6) $(2)/in/stages
$(SYNTH) ref --top $(1) --remove-port scan_out $(addprefix --lib ,$(EQUIV_LIBS)) -o $(2)/in/reference.v --findings $(2)/in/findings.txt $(4) \
	> $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
python3 tools/unscan.py $(3) $(2)/in/netlist.v
cd $$(realpath $(2)) && { \
	echo "input_paths:"; \
	echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	echo "verilog_design1_top: '$(1)'"; \
	echo "verilog_design2_top: '$(1)'"; \
	echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIV_LIBS)))]"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: ['$(5)']"; \
	echo "constants: {scan_en: 0}"; \
	echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	echo "hints: ['in/stages']"; \
	echo "budget_wall_s: 1200"; \
	} > job.yaml && { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -1 equiv.log; exit $$status; }
endef

# REPAIR HOOKS
# The layout stages take the router's repair options from here.
PNR_HOOKS := tools/repair_hooks.tcl
