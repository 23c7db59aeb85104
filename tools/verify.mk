# COMMANDS OF THE NETLIST CHECKS
# Used by flow/verify.mk. Every run is pinned to $(THREADS) threads.

# SCAN FLUSH SIMULATION
# flush_sim FOLDER, SOURCES, LEVEL: the bench in four states from an unknown start.
# The specify blocks are off, so the flops' unit delay in the generated models is the only delay.
define flush_sim
$(SIM) sim --top scan_flush_tb -nospecify --threads $(THREADS) $(if $(filter top,$(3)),-DFLUSH_TOP) \
    -I $(1) +flush_dir=$(1) $(2) > $(1)/sim.log 2>&1; status=$$?; grep -E "FLUSH|ERROR" $(1)/sim.log; exit $$status
endef

# EQUIVALENCE
# Libraries of the reference and of the jobs: SS, LVT and SLVT, as the synthesis reads them
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
    SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))

# synth_stages SCRIPT, FOLDER, SETTINGS: the flow's synthesis again, with its inner stages.
# The netlist must come out as the flow's; the stages are then hints for the flow's netlist.
define synth_stages
mkdir -p $(2)
$(3) SYNTH_STAGES=$(2)/stages $(SYNTH) tools/synth_stages.tcl $(1) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

# equiv_reference TOP, FOLDER, OPTIONS, SOURCES: the RTL as reference, without the scan outputs
define equiv_reference
mkdir -p $(2)
$(SYNTH) ref --top $(1) $(3) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
    -o $(2)/ref.v --findings $(2)/ref.findings $(4) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
endef

# equiv_run TEMPLATE, REFERENCE, STAGES, NETLIST, FOLDER, SETTINGS: the job in a real folder,
# with its inputs one folder below
define equiv_run
$(6) python3 tools/equivalence_job.py --template $(1) --reference $(2) --stages $(3) --netlist $(4) \
    --drop-port scan_out --out $(5)
cd $$(realpath $(5)) && { $(EQUIV) --config job.yml > run.log 2>&1; status=$$?; \
    grep -E "Verdict" run.log || tail -5 run.log; exit $$status; }
endef

# WORKLOAD GATE SIMULATION
# workload_sim FOLDER, SOURCES, STARTS, PERIOD: the bench's workload run once for each start of
# the flops (x for unknown, 0, 1 or random:SEED), each with its own log. A start passes when
# the simulator exits 0, the last line is BENCH PASS and every slip figure reads 0.
define workload_sim
@status=0; \
printf "%-10s %-6s %-6s %-8s %s\n" start result slips symbols seconds | tee $(1)/summary.txt; \
for start in $(3); do \
    log=$(1)/workload_$${start/:/_}.log; \
    begin=$$(date +%s%N); \
    $(SIM) sim --top cpr_top_tb -nospecify --threads $(THREADS) --timescale 1ns/100fs \
        $$(test $$start = x || echo -initreg $$start) $(2) +test=workload +period_ns=$(4) > $$log 2>&1; \
    code=$$?; \
    seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$begin) / 1e9 }"); \
    slips=$$(grep "^FIGURE cycle_slips " $$log | awk '{print $$3}' | sort -u | paste -sd,); \
    symbols=$$(grep "^FIGURE symbols_per_cycle " $$log | awk '{print $$3}' | paste -sd,); \
    result=FAIL; \
    if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && [ "$$slips" = 0 ]; then result=PASS; else status=1; fi; \
    printf "%-10s %-6s %-6s %-8s %s\n" $$start $$result "$${slips:-none}" "$${symbols:-none}" $$seconds | tee -a $(1)/summary.txt; \
    grep -m1 "BENCH FAIL" $$log; \
done; \
exit $$status
endef

# run_sim FOLDER, SOURCES, STARTS, PERIOD, RUN: one named bench run once for each start of the
# flops, each with its own log. A start passes when the simulator exits 0 and the last line is
# BENCH PASS; the bench itself compares every output and every SLIP_COUNT read with the model.
define run_sim
@status=0; \
printf "%-10s %-6s %s\n" start result seconds | tee $(1)/summary.txt; \
for start in $(3); do \
    log=$(1)/$(5)_$${start/:/_}.log; \
    begin=$$(date +%s%N); \
    $(SIM) sim --top cpr_top_tb -nospecify --threads $(THREADS) --timescale 1ns/100fs \
        $$(test $$start = x || echo -initreg $$start) $(2) +test=$(5) +period_ns=$(4) > $$log 2>&1; \
    code=$$?; \
    seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$begin) / 1e9 }"); \
    result=FAIL; \
    if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then result=PASS; else status=1; fi; \
    printf "%-10s %-6s %s\n" $$start $$result $$seconds | tee -a $(1)/summary.txt; \
    grep -m1 -E "^ERROR|BENCH FAIL" $$log; \
done; \
exit $$status
endef
