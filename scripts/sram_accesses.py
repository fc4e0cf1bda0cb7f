#!/usr/bin/env python3
"""SRAM accesses of ufd_tile in the workload's busy window, and the wasted ones.

Builds the locked bench on release 1.2's patched RTL (build/eco/deadline/src by
default) under a wrapper top with a monitor (written by this script into the
work folder), runs +test=workload at +period_ns=1.0 once for the bench's
window figures and once more with the window handed to the monitor, and
tabulates per group, macro and accessing unit port:

  reads, reads whose data no register of the reading unit takes (unused),
  reads undecided, writes, writes of an unchanged word (unchanged).

The read-use condition of each port is written in the monitor below (function
resolve) by hierarchical references to the reading unit's signals; the
monitor also checks every resolved read's data against its shadow copy of the
macro, so that a wrongly sampled port shows as a mismatch and fails the run.

With --bench, builds the plain bench (rules of tb/run_bench.sh) on --src and
runs the given plusargs instead.
"""

import argparse
import filecmp
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_SRC = os.path.join(ROOT, "build", "eco", "deadline", "src")
PERIOD_NS = 1.0
WORKLOAD = ["+test=workload", "+verilator+seed+1", f"+period_ns={PERIOD_NS:g}"]
TOP = "sram_activity_top"
DUT = f"{TOP}.bench.dut"

# macros: (name in the report, hierarchical instance, group, clock, data width)
MACROS = ([(f"g_message_bank[{b}]", f"g_message_bank[{b}].bank", "message_banks", "bp", 64) for b in range(8)]
          + [(f"g_edge_bank[{b}]", f"g_edge_bank[{b}].bank", "edge_banks", "be", 64) for b in range(4)]
          + [(f"g_vertex_bank[{b}]", f"g_vertex_bank[{b}].bank", "vertex_banks", "be", 64) for b in range(4)]
          + [(f"g_list_bank[{b}]", f"g_list_bank[{b}].bank", "boundary_lists", "be", 32) for b in range(2)]
          + [("bitmap_bank", "bitmap_bank", "peel_bitmap", "be", 32)])
GROUPS = ["message_banks", "edge_banks", "vertex_banks", "boundary_lists", "peel_bitmap"]
M_MSG, M_EDGE, M_VERTEX, M_LIST, M_BITMAP = 0, 8, 12, 16, 18

# accessing unit ports; a read port's kind decides its use condition
KINDS = [
    "bp.partner_read", "bp.own_read", "bp.message_write", "bp.weight_write", "bp.event_read",
    "ingest.snapshot_write",
    "grow.scan_read", "grow.uf_read", "grow.uf_write", "grow.probe_edge_read", "grow.edge_read",
    "grow.edge_writeback", "grow.list_read", "grow.list_write",
    "peel.scan_read", "peel.seed_write", "peel.candidate_read", "peel.mark_write", "peel.flush_read",
    "peel.flush_write", "peel.back_read", "peel.edge_read", "peel.pop_read", "peel.push_write",
    "peel.final_write", "peel.fetch_read", "peel.clear_write", "peel.bit_read", "peel.bit_write",
    "peel.sweep_read", "unknown.read", "unknown.write",
]
K = {name: index for index, name in enumerate(KINDS)}
BP_KINDS = [K["bp.partner_read"], K["bp.own_read"], K["bp.event_read"]]

# state encodings of the units (enum order in the RTL)
GROW_PH_SCAN = 1
UF_ST_HOP, UF_ST_WRITE = 1, 4
PEEL_PH_SCAN, PEEL_PH_SEED, PEEL_PH_FINAL = 1, 2, 4
BACK_FLUSH_READ, BACK_FLUSH_DATA, BACK_FLUSH_WRITE, BACK_READ, BACK_DATA = 1, 2, 3, 4, 5
BIT_READ, BIT_DATA, BIT_WRITE = 1, 2, 3

COUNT_FIELDS = ["reads", "used", "unused", "ignored", "undecided", "zero", "writes", "unchanged"]


class RunError(Exception):
    pass


def progress(text):
    print(f"sram_accesses: {text}", flush=True)


def monitor_source():
    nm, nk = len(MACROS), len(KINDS)
    lines = []
    add = lines.append
    add("// SRAM access monitor of ufd_tile, written by scripts/sram_accesses.py")
    add("`timescale 1ns/1ps")
    add(f"module {TOP};")
    add("  ufd_tile_tb bench();")
    add(f"  localparam int NM = {nm};")
    add(f"  localparam int NK = {nk};")
    for name, index in K.items():
        add(f"  localparam int K_{name.replace('.', '_').upper()} = {index};")
    add("  real start_ns = 0.0;")
    add("  real end_ns = 0.0;")
    add("  bit window_set = 0;")
    for field in COUNT_FIELDS:
        add(f"  longint c_{field} [NM][NK];")
    add("  longint checked = 0;")
    add("  longint mismatches = 0;")
    add("  longint edges_bp = 0;")
    add("  longint edges_be = 0;")
    add("  logic [63:0] shadow [NM][256];")
    add("  bit shadow_valid [NM][256];")
    add("  bit pend [NM];")
    add("  int pend_kind [NM];")
    add("  int pend_addr [NM];")
    add("  bit pend_count [NM];")
    add("  bit win_pend [4];")
    add("  int win_macro [4];")
    add("  bit win_count [4];")
    add("  logic [7:0] bp_read_q = '0;")
    add("  logic [7:0] bp_own_q = '0;")
    add("  bit ce [NM];")
    add("  bit we [NM];")
    add("  logic [7:0] addr [NM];")
    add("  logic [63:0] wdata [NM];")
    add("  logic [63:0] rdata [NM];")
    add("")
    add("  initial begin")
    add("    for (int m = 0; m < NM; m++) begin")
    add("      pend[m] = 0;")
    add("      for (int a = 0; a < 256; a++) shadow_valid[m][a] = 0;")
    add("      for (int k = 0; k < NK; k++) begin")
    for field in COUNT_FIELDS:
        add(f"        c_{field}[m][k] = 0;")
    add("      end")
    add("    end")
    add("    for (int w = 0; w < 4; w++) win_pend[w] = 0;")
    add('    if ($value$plusargs("sram_start_ns=%f", start_ns) && $value$plusargs("sram_end_ns=%f", end_ns)) begin')
    add("      window_set = 1;")
    add("    end")
    add("  end")
    add("")
    # sampling of the macro ports, unrolled
    add("  task automatic sample_ports();")
    for m, (_, inst, _, _, width) in enumerate(MACROS):
        path = f"{DUT}.{inst}"
        add(f"    ce[{m}] = {path}.ce;")
        add(f"    we[{m}] = {path}.we;")
        add(f"    addr[{m}] = {path}.addr;")
        add(f"    wdata[{m}] = 64'({path}.wdata);")
        add(f"    rdata[{m}] = 64'({path}.rdata);")
    add("  endtask")
    add("")
    # port kind of an access, from the OR-ed unit requests
    bp, grow, uf, peel = f"{DUT}.bp", f"{DUT}.grow", f"{DUT}.grow.uf", f"{DUT}.peel"
    add("  function automatic int access_kind(input int m, input bit write);")
    add("    int kind;")
    add("    int b;")
    add("    kind = write ? K_UNKNOWN_WRITE : K_UNKNOWN_READ;")
    add(f"    if (m < {M_EDGE}) begin")
    add("      if (write) kind = K_BP_MESSAGE_WRITE;")
    add("      else if (bp_read_q[m]) kind = K_BP_PARTNER_READ;")
    add("      else if (bp_own_q[m]) kind = K_BP_OWN_READ;")
    add(f"    end else if (m < {M_VERTEX}) begin")
    add(f"      b = m - {M_EDGE};")
    add(f"      if ({DUT}.bp_eb_ce[b]) begin")
    add("        if (write) kind = K_BP_WEIGHT_WRITE;")
    add(f"      end else if ({DUT}.grow_eb_ce[b]) begin")
    add("        if (write) kind = K_GROW_EDGE_WRITEBACK;")
    add(f"        else kind = {grow}.probe_phase ? K_GROW_PROBE_EDGE_READ : K_GROW_EDGE_READ;")
    add(f"      end else if ({DUT}.peel_eb_ce[b]) begin")
    add("        if (!write) kind = K_PEEL_EDGE_READ;")
    add("      end")
    add(f"    end else if (m < {M_LIST}) begin")
    add(f"      b = m - {M_VERTEX};")
    add(f"      if ({DUT}.ingest_vb_ce[b]) begin")
    add("        if (write) kind = K_INGEST_SNAPSHOT_WRITE;")
    add(f"      end else if ({DUT}.bp_vb_ce[b]) begin")
    add("        if (!write) kind = K_BP_EVENT_READ;")
    add(f"      end else if ({DUT}.grow_vb_ce[b]) begin")
    add(f"        if (write) kind = K_GROW_UF_WRITE;")
    add(f"        else kind = {grow}.scan_issue ? K_GROW_SCAN_READ : K_GROW_UF_READ;")
    add(f"      end else if ({DUT}.peel_vb_ce[b]) begin")
    add("        // the order of the peeling unit's assignments, the last one wins")
    add("        if (!write) begin")
    add(f"          if (({peel}.phase == {PEEL_PH_SCAN}) && ({peel}.scan_addr != {peel}.scan_limit)) kind = K_PEEL_SCAN_READ;")
    add(f"          if ({peel}.candidate_pop && ({peel}.candidate_vertex[0][2:1] == 2'(b))) kind = K_PEEL_CANDIDATE_READ;")
    add(f"          if (({peel}.back_state == {BACK_FLUSH_READ}) && ({peel}.block_parent[2:1] == 2'(b))) kind = K_PEEL_FLUSH_READ;")
    add(f"          if (({peel}.back_state == {BACK_READ}) && ({peel}.job_vertex[2:1] == 2'(b))) kind = K_PEEL_BACK_READ;")
    add("        end else begin")
    add(f"          if (({peel}.phase == {PEEL_PH_SEED}) && ({peel}.seed_bank == 2'(b))) kind = K_PEEL_SEED_WRITE;")
    add(f"          if ({peel}.mark_valid && ({peel}.mark_vertex[2:1] == 2'(b))) kind = K_PEEL_MARK_WRITE;")
    add(f"          if (({peel}.back_state == {BACK_FLUSH_WRITE}) && ({peel}.block_parent[2:1] == 2'(b))) kind = K_PEEL_FLUSH_WRITE;")
    add("        end")
    add("      end")
    add(f"    end else if (m < {M_BITMAP}) begin")
    add(f"      b = m - {M_LIST};")
    add(f"      if ({DUT}.grow_lb_ce[b]) begin")
    add("        kind = write ? K_GROW_LIST_WRITE : K_GROW_LIST_READ;")
    add(f"      end else if ({DUT}.peel_lb_ce[b]) begin")
    add("        if (write) begin")
    add(f"          if ({peel}.push_write && ({peel}.push_macro == 1'(b))) kind = K_PEEL_PUSH_WRITE;")
    add(f"          if (({peel}.phase == {PEEL_PH_FINAL}) && {peel}.push_buffer_valid && ({peel}.tail[1] == 1'(b))) kind = K_PEEL_FINAL_WRITE;")
    add("        end else begin")
    add(f"          if ({peel}.pop_read && ({peel}.head[1] == 1'(b))) kind = K_PEEL_POP_READ;")
    add(f"          if ({peel}.fetch_issue && ({peel}.peel_index[1] == 1'(b))) kind = K_PEEL_FETCH_READ;")
    add("        end")
    add("      end")
    add("    end else begin")
    add(f"      if ({peel}.clearing) begin")
    add("        if (write) kind = K_PEEL_CLEAR_WRITE;")
    add(f"      end else if ({peel}.bit_state == {BIT_READ}) begin")
    add("        if (!write) kind = K_PEEL_BIT_READ;")
    add(f"      end else if ({peel}.bit_state == {BIT_WRITE}) begin")
    add("        if (write) kind = K_PEEL_BIT_WRITE;")
    add(f"      end else if ({peel}.sweep_issue) begin")
    add("        if (!write) kind = K_PEEL_SWEEP_READ;")
    add("      end")
    add("    end")
    add("    return kind;")
    add("  endfunction")
    add("")
    # read-use conditions, one cycle (the macros' latency) after the read
    add("  // per-cycle trace of the tile's outputs (+out_trace=FILE), to compare two RTL versions cycle by cycle")
    add("  int trace_fd = 0;")
    add("  string trace_file;")
    add("  initial begin")
    add('    if ($value$plusargs("out_trace=%s", trace_file)) trace_fd = $fopen(trace_file, "w");')
    add("  end")
    outputs = ["syn_ready", "corr_valid", "corr_last", "corr_mask", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
               "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rdata", "s_axi_rresp", "scan_out"]
    add(f"  always @(posedge {DUT}.core_clk) begin")
    add("    if (trace_fd != 0) begin")
    add('      $fwrite(trace_fd, "%0.3f' + " %h" * len(outputs) + '\\n", $realtime, '
        + ", ".join(f"{DUT}.{name}" for name in outputs) + ");")
    add("    end")
    add("  end")
    add("")
    add("  // 1 used, 0 unused, 2 captured into a register for a later stage (BP partner window), 3 undecided")
    add("  function automatic int resolve(input int m, input int kind);")
    add("    int b;")
    add("    int verdict;")
    add("    b = m % 4;")
    add("    verdict = 3;")
    add("    case (kind)")
    add("      K_BP_PARTNER_READ: begin")
    add("        // window_data[b] <= mb_rdata[4*half+b] when tags[S_CAPTURE=3] is a valid read slot of this half")
    add(f"        verdict = ({bp}.tags[3].valid && {bp}.tags[3].read && (({bp}.tags[3].dir < 4'd6) == (m >= 4))) ? 2 : 0;")
    add("      end")
    add("      K_BP_OWN_READ: begin")
    add("        // own_data[i] <= mb_rdata[4*half + own_bank+i] when tags[S_OWN_CAPTURE=17] is a valid sweep slot")
    add(f"        verdict = ({bp}.tags[17].valid && {bp}.tags[17].sweep && (({bp}.tags[17].dir >= 4'd6) == (m >= 4))")
    add(f"                   && ((2'(b) == {bp}.own_bank) || (2'(b) == 2'({bp}.own_bank + 2'd1)))) ? 1 : 0;")
    add("      end")
    add("      K_BP_EVENT_READ: begin")
    add("        // lanes 8*slot..8*slot+7 load event_q from bits 24 and 56 of all four banks")
    add(f"        verdict = ({bp}.tags[7].valid && ({bp}.tags[7].slot < 4'd2)) ? 1 : 0;")
    add("      end")
    add("      K_GROW_SCAN_READ: begin")
    add("        // scan_mask <= fresh_mask (bits 24 and 56 of the four banks)")
    add(f"        verdict = ({grow}.scan_pending && ({grow}.phase == {GROW_PH_SCAN}) && !{grow}.rst && !{grow}.deadline_abort) ? 1 : 0;")
    add("      end")
    add("      K_GROW_UF_READ: begin")
    add("        // record = vb_rdata[look[2:1]] steers ST_HOP (look, path, roots) and ST_WRITE (changed word, append)")
    add(f"        verdict = (!{uf}.rst && !{uf}.deadline_abort && (({uf}.state == {UF_ST_HOP}) || ({uf}.state == {UF_ST_WRITE}))")
    add(f"                   && ({uf}.look[2:1] == 2'(b))) ? 1 : 0;")
    add("      end")
    add("      K_GROW_PROBE_EDGE_READ, K_GROW_EDGE_READ: begin")
    add("        // modify_* use eb_rdata[b]: near/short counts in the probe, support update and write-back in growth")
    add(f"        verdict = {grow}.modify_valid[b] ? 1 : 0;")
    add("      end")
    add("      K_GROW_LIST_READ: begin")
    add("        // buffer_entry <= lb_rdata[current] with buffer_valid set")
    add(f"        verdict = ({grow}.fetch_pending && ({grow}.current == 1'(m - {M_LIST})) && !{grow}.rst && !{grow}.deadline_abort) ? 1 : 0;")
    add("      end")
    add("      K_PEEL_SCAN_READ: begin")
    add("        // seed_flags from the four banks steer seed_found, seed_word and scan_addr")
    add(f"        verdict = (({peel}.phase == {PEEL_PH_SCAN}) && {peel}.scan_pending && !{peel}.rst && !{peel}.deadline_abort) ? 1 : 0;")
    add("      end")
    add("      K_PEEL_CANDIDATE_READ: begin")
    add("        // check_data = check_forward ? mark_word : vb_rdata[check_vertex[2:1]]")
    add(f"        verdict = ({peel}.check_valid && !{peel}.check_forward && ({peel}.check_vertex[2:1] == 2'(b))")
    add(f"                   && !{peel}.rst && !{peel}.deadline_abort) ? 1 : 0;")
    add("      end")
    add("      K_PEEL_FLUSH_READ: begin")
    add("        // back_word <= vb_rdata[block_parent[2:1]] in BACK_FLUSH_DATA")
    add(f"        verdict = (({peel}.back_state == {BACK_FLUSH_DATA}) && !{peel}.rst && !{peel}.deadline_abort) ? 1 : 0;")
    add("      end")
    add("      K_PEEL_BACK_READ: begin")
    add("        // back_record = vb_rdata[job_vertex[2:1]] steers back_parity in BACK_DATA")
    add(f"        verdict = (({peel}.back_state == {BACK_DATA}) && !{peel}.rst && !{peel}.deadline_abort) ? 1 : 0;")
    add("      end")
    add("      K_PEEL_EDGE_READ: begin")
    add("        // edge_data = eb_rdata[edge_bank] byte steers candidate_push and link_found")
    add(f"        verdict = ({peel}.edge_valid && ({peel}.edge_bank == 2'(b)) && !{peel}.rst && !{peel}.deadline_abort) ? 1 : 0;")
    add("      end")
    add("      K_PEEL_POP_READ: begin")
    add("        // next_vertex <= lb_rdata[pop_macro]")
    add(f"        verdict = ({peel}.pop_pending && ({peel}.pop_macro == 1'(m - {M_LIST})) && !{peel}.rst && !{peel}.deadline_abort) ? 1 : 0;")
    add("      end")
    add("      K_PEEL_FETCH_READ: begin")
    add("        // lattice_dir/lattice_det <= lb_rdata[fetch_macro]")
    add(f"        verdict = ({peel}.fetch_valid && ({peel}.fetch_macro == 1'(m - {M_LIST})) && !{peel}.rst && !{peel}.deadline_abort) ? 1 : 0;")
    add("      end")
    add("      K_PEEL_BIT_READ: begin")
    add("        // bit_data <= pb_rdata | (1 << bit_position) in BIT_DATA")
    add(f"        verdict = (({peel}.bit_state == {BIT_DATA}) && !{peel}.rst && !{peel}.deadline_abort) ? 1 : 0;")
    add("      end")
    add("      K_PEEL_SWEEP_READ: begin")
    add("        // read_bits = pb_rdata & read_keep into word_bits or hold_bits while read_pending")
    add(f"        verdict = ({peel}.read_pending && !{peel}.rst && !{peel}.deadline_abort) ? 1 : 0;")
    add("      end")
    add("      default: verdict = 3;")
    add("    endcase")
    add("    return verdict;")
    add("  endfunction")
    add("")
    add("  // a captured partner window word is taken only if a lane selects it")
    add("  function automatic bit window_word_taken(input int w);")
    add("    bit taken;")
    add("    taken = 0;")
    for lane in range(16):
        path = f"{bp}.lanes[{lane}].lane"
        add(f"    if ({path}.partner_needed && ({path}.partner_select[4:3] == 2'(w))) taken = 1;")
    add("    return taken;")
    add("  endfunction")
    add("")
    add(f"  always @(posedge {DUT}.core_clk) begin")
    add("    bit tick_bp;")
    add("    bit tick_be;")
    add("    bit in_window;")
    add("    bit tick;")
    add("    int verdict;")
    add("    int kind;")
    add("    logic [63:0] mask;")
    add(f"    tick_bp = {DUT}.clkrst.bp_gate.gate_cell.enable_latched;")
    add(f"    tick_be = {DUT}.clkrst.backend_gate.gate_cell.enable_latched;")
    add("    in_window = window_set && ($realtime >= start_ns) && ($realtime <= end_ns);")
    add("    if (in_window && tick_bp) edges_bp++;")
    add("    if (in_window && tick_be) edges_be++;")
    add("    sample_ports();")
    add("    // second stage of the partner reads: the lanes' partner registers")
    add("    if (tick_bp) begin")
    add("      for (int w = 0; w < 4; w++) begin")
    add("        if (win_pend[w]) begin")
    add("          win_pend[w] = 0;")
    add("          if (win_count[w]) begin")
    add("            if (window_word_taken(w)) c_used[win_macro[w]][K_BP_PARTNER_READ]++;")
    add("            else begin")
    add("              c_unused[win_macro[w]][K_BP_PARTNER_READ]++;")
    add("              c_ignored[win_macro[w]][K_BP_PARTNER_READ]++;")
    add("            end")
    add("          end")
    add("        end")
    add("      end")
    add("    end")
    add("    // reads of the last edge of the consumer's clock")
    add("    for (int m = 0; m < NM; m++) begin")
    add("      if (pend[m]) begin")
    add("        kind = pend_kind[m];")
    add("        tick = (kind == K_BP_PARTNER_READ || kind == K_BP_OWN_READ || kind == K_BP_EVENT_READ) ? tick_bp : tick_be;")
    add("        if (tick) begin")
    add("          pend[m] = 0;")
    add("          mask = (m >= 16) ? 64'h0000_0000_ffff_ffff : '1;")
    add("          if (shadow_valid[m][pend_addr[m]]) begin")
    add("            checked++;")
    add("            if ((rdata[m] & mask) != shadow[m][pend_addr[m]]) begin")
    add("              mismatches++;")
    add("              if (mismatches <= 10) $display(\"SRAM_MISMATCH macro %0d addr %0d kind %0d at %0t\", m, pend_addr[m], kind, $realtime);")
    add("            end")
    add("          end")
    add("          verdict = resolve(m, kind);")
    add("          if (verdict == 2) begin")
    add("            win_pend[m % 4] = 1;")
    add("            win_macro[m % 4] = m;")
    add("            win_count[m % 4] = pend_count[m];")
    add("          end else if (pend_count[m]) begin")
    add("            if (verdict == 1) c_used[m][kind]++;")
    add("            else if (verdict == 0) c_unused[m][kind]++;")
    add("            else c_undecided[m][kind]++;")
    add("            if (kind == K_PEEL_SWEEP_READ && verdict == 1 && ((rdata[m] & mask) == 0)) c_zero[m][kind]++;")
    add("          end")
    add("        end")
    add("      end")
    add("    end")
    add("    // accesses of this edge")
    add("    for (int m = 0; m < NM; m++) begin")
    add(f"      tick = (m < {M_EDGE}) ? tick_bp : tick_be;")
    add("      if (tick && ce[m]) begin")
    add("        kind = access_kind(m, we[m]);")
    add("        mask = (m >= 16) ? 64'h0000_0000_ffff_ffff : '1;")
    add("        if (we[m]) begin")
    add("          if (in_window) begin")
    add("            c_writes[m][kind]++;")
    add("            if (shadow_valid[m][addr[m]] && (shadow[m][addr[m]] == (wdata[m] & mask))) begin")
    add("              c_unchanged[m][kind]++;")
    add("              // an unchanged snapshot word without an event bit (bits 24 and 56), for information")
    add("              if (kind == K_INGEST_SNAPSHOT_WRITE && !wdata[m][24] && !wdata[m][56]) c_zero[m][kind]++;")
    add("            end")
    add("          end")
    add("          shadow[m][addr[m]] = wdata[m] & mask;")
    add("          shadow_valid[m][addr[m]] = 1;")
    add("        end else begin")
    add("          if (in_window) c_reads[m][kind]++;")
    add("          pend[m] = 1;")
    add("          pend_kind[m] = kind;")
    add("          pend_addr[m] = addr[m];")
    add("          pend_count[m] = in_window;")
    add("        end")
    add("      end")
    add("    end")
    add("    // the BP requests that become the message bank enables at the next edge")
    add("    if (tick_bp) begin")
    add(f"      bp_read_q = {bp}.rst ? 8'd0 : {bp}.read_request;")
    add(f"      bp_own_q = {bp}.rst ? 8'd0 : {bp}.own_request;")
    add("    end")
    add("  end")
    add("")
    names = ", ".join(f'"{name}"' for name, *_ in MACROS)
    kinds = ", ".join(f'"{name}"' for name in KINDS)
    add(f"  string macro_name [NM] = '{{{names}}};")
    add(f"  string kind_name [NK] = '{{{kinds}}};")
    add("  final begin")
    add("    if (trace_fd != 0) $fclose(trace_fd);")
    add("    if (window_set) begin")
    add("      longint left;")
    add("      longint reads_total;")
    add("      longint writes_total;")
    add("      left = 0;")
    add("      for (int m = 0; m < NM; m++) begin")
    add("        if (pend[m] && pend_count[m]) begin")
    add("          c_undecided[m][pend_kind[m]]++;")
    add("          left++;")
    add("        end")
    add("      end")
    add("      for (int w = 0; w < 4; w++) begin")
    add("        if (win_pend[w] && win_count[w]) begin")
    add("          c_undecided[win_macro[w]][K_BP_PARTNER_READ]++;")
    add("          left++;")
    add("        end")
    add("      end")
    add('      $display("SRAM_WINDOW start_ns %0.3f end_ns %0.3f edges_bp %0d edges_backend %0d", start_ns, end_ns, edges_bp, edges_be);')
    add("      for (int m = 0; m < NM; m++) begin")
    add("        reads_total = 0;")
    add("        writes_total = 0;")
    add("        for (int k = 0; k < NK; k++) begin")
    add("          reads_total += c_reads[m][k];")
    add("          writes_total += c_writes[m][k];")
    add("          if (c_reads[m][k] != 0 || c_writes[m][k] != 0) begin")
    add('            $display("SRAM_COUNT %s %s reads %0d used %0d unused %0d ignored %0d undecided %0d zero %0d writes %0d unchanged %0d",')
    add("                     macro_name[m], kind_name[k], c_reads[m][k], c_used[m][k], c_unused[m][k], c_ignored[m][k],")
    add("                     c_undecided[m][k], c_zero[m][k], c_writes[m][k], c_unchanged[m][k]);")
    add("          end")
    add("        end")
    add('        $display("SRAM_TOTAL %s reads %0d writes %0d", macro_name[m], reads_total, writes_total);')
    add("      end")
    add('      $display("SRAM_CHECK checked %0d mismatches %0d unresolved %0d", checked, mismatches, left);')
    add('      $display("SRAM_DONE");')
    add("    end")
    add("  end")
    add("endmodule")
    return "\n".join(lines) + "\n"


def run_logged(command, log_path, cwd=ROOT):
    with open(log_path, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def tail(path, count=20):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-count:])


def source_files(src, internal=True):
    with open(os.path.join(src, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(src, path) for path in design["files"] + design["bench"]["files"]]
    if internal:
        files.append(os.path.join(src, "tb", "ufd_tile_tb_internal.sv"))
    for path in files:
        if not os.path.isfile(path):
            raise RunError(f"missing source {path}")
    return files, design


def ensure_src(src):
    if os.path.isfile(os.path.join(src, "design.json")) and os.path.isdir(os.path.join(src, "rtl")):
        return
    if os.path.abspath(src) != os.path.abspath(DEFAULT_SRC):
        raise RunError(f"{src} holds no design.json and rtl/")
    progress("build/eco/deadline/src is missing, running make compact-src (a few minutes)")
    if subprocess.run(["make", "compact-src"], cwd=ROOT).returncode != 0:
        raise RunError("make compact-src failed")


def build(src, work, top, extra_sources):
    files, _ = source_files(src)
    binary = os.path.join(work, "obj", f"V{top}")
    digest = hashlib.sha256()
    for path in [*extra_sources, *files]:
        with open(path, "rb") as handle:
            digest.update(path.encode() + b"\0" + handle.read())
    digest = digest.hexdigest()[:16]
    stamp = os.path.join(work, "obj", "build.sha")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest:
                progress(f"{top} {digest} already built in {work}")
                return binary
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "4", "--timescale", "1ns/1ps", "--top-module", top, *extra_sources, *files,
               "-Mdir", os.path.join(work, "obj"), "-o", f"V{top}"]
    log = os.path.join(work, "build.log")
    progress(f"building {top} on {src} with verilator -j 4 (log {log})")
    started = time.time()
    if run_logged(command, log) != 0 or not os.path.isfile(binary):
        print(tail(log), end="", flush=True)
        raise RunError(f"verilator build failed, see {log}")
    progress(f"built in {time.time() - started:.0f} s")
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    return binary


def bench_verdict(text):
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    passed = (re.search(r"^BENCH PASS$", text, re.M) is not None
              and not re.search(r"BENCH FAIL|%Error|Assertion failed", text))
    return passed, figures


def parse_counts(text):
    """Counts of a monitored run's log; raises RunError on any missing part."""
    passed, figures = bench_verdict(text)
    if not passed:
        raise RunError("the bench did not print BENCH PASS (or printed a failure)")
    for name in ("busy_start_ns", "busy_end_ns"):
        if name not in figures:
            raise RunError(f"the bench printed no FIGURE {name}")
    if figures["busy_end_ns"] <= figures["busy_start_ns"]:
        raise RunError("the busy window is empty")
    window = re.search(r"^SRAM_WINDOW start_ns (\S+) end_ns (\S+) edges_bp (\d+) edges_backend (\d+)$", text, re.M)
    if not window:
        raise RunError("no SRAM_WINDOW line: the monitor did not count a window")
    counts = {}
    for match in re.finditer(r"^SRAM_COUNT (\S+) (\S+) " + " ".join(f"{f} (\\d+)" for f in COUNT_FIELDS) + "$",
                             text, re.M):
        macro, kind = match.group(1), match.group(2)
        if kind not in K:
            raise RunError(f"unknown port {kind} in a count line")
        counts[(macro, kind)] = dict(zip(COUNT_FIELDS, map(int, match.groups()[2:])))
    totals = {}
    for match in re.finditer(r"^SRAM_TOTAL (\S+) reads (\d+) writes (\d+)$", text, re.M):
        totals[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for name, *_ in MACROS:
        if name not in totals:
            raise RunError(f"no SRAM_TOTAL line for {name}")
        reads = sum(c["reads"] for (m, _), c in counts.items() if m == name)
        writes = sum(c["writes"] for (m, _), c in counts.items() if m == name)
        if (reads, writes) != totals[name]:
            raise RunError(f"the count lines of {name} add up to {reads} reads and {writes} writes, "
                           f"its total line says {totals[name]}: a count line is missing")
    check = re.search(r"^SRAM_CHECK checked (\d+) mismatches (\d+) unresolved (\d+)$", text, re.M)
    if not check or not re.search(r"^SRAM_DONE$", text, re.M):
        raise RunError("no SRAM_CHECK/SRAM_DONE line: the count lines are incomplete")
    if int(check.group(2)) != 0:
        raise RunError(f"{check.group(2)} read words differ from the monitor's shadow copy: the port sampling is wrong")
    if int(check.group(1)) == 0:
        raise RunError("no read word was checked against the shadow copy")
    for (macro, kind), c in counts.items():
        if c["used"] + c["unused"] + c["undecided"] != c["reads"]:
            raise RunError(f"{macro} {kind}: used, unused and undecided do not add up to the reads")
    if sum(c["reads"] + c["writes"] for c in counts.values()) == 0:
        raise RunError("the window holds no SRAM access")
    return {"figures": figures, "window": [float(window.group(1)), float(window.group(2))],
            "edges_bp": int(window.group(3)), "edges_backend": int(window.group(4)),
            "checked": int(check.group(1)), "unresolved": int(check.group(3)), "counts": counts}


def summarise(result):
    group_of = {name: group for name, _, group, *_ in MACROS}
    rows = {}

    def add(key, c):
        row = rows.setdefault(key, dict.fromkeys(COUNT_FIELDS, 0))
        for field in COUNT_FIELDS:
            row[field] += c[field]

    for (macro, kind), c in result["counts"].items():
        group = group_of[macro]
        add(("group", group, ""), c)
        add(("macro", group, macro), c)
        add(("unit", group, kind.split(".")[0]), c)
        add(("port", group, kind), c)
    return rows


def table(rows, level):
    header = (f"{'group':<15} {'name':<22} {'reads':>8} {'unused':>7} {'undec':>6} {'writes':>8} {'unchgd':>7} "
              f"{'accesses':>9} {'wasted':>7} {'wasted%':>8}")
    out = [header, "-" * len(header)]
    for group in GROUPS:
        for (kind, g, name), row in sorted(rows.items()):
            if kind != level or g != group:
                continue
            accesses = row["reads"] + row["writes"]
            wasted = row["unused"] + row["unchanged"]
            share = 100.0 * wasted / accesses if accesses else 0.0
            out.append(f"{group:<15} {name or '(all)':<22} {row['reads']:>8} {row['unused']:>7} {row['undecided']:>6} "
                       f"{row['writes']:>8} {row['unchanged']:>7} {accesses:>9} {wasted:>7} {share:>7.2f}%")
    return "\n".join(out)


def report(result, work):
    rows = summarise(result)
    text = [f"window {result['window'][0]:.0f} ns to {result['window'][1]:.0f} ns, "
            f"{result['edges_bp']} clk_bp and {result['edges_backend']} clk_backend edges; "
            f"{result['checked']} read words checked against the shadow copy, 0 mismatches",
            "", "per group", table(rows, "group"), "", "per unit", table(rows, "unit"),
            "", "per port", table(rows, "port"), "", "per macro", table(rows, "macro")]
    ignored = sum(c["ignored"] for c in result["counts"].values())
    zero = sum(c["zero"] for c in result["counts"].values())
    text += ["", f"of the unused reads, {ignored} were captured and then ignored (BP partner words no lane selects)",
             f"for information (column zero): sweep reads that returned no kept bit, and unchanged snapshot "
             f"writes of a word without an event bit: {zero}"]
    by_port = {}
    for (macro, kind), c in result["counts"].items():
        by_port[kind] = by_port.get(kind, 0) + c["zero"]
    text += [f"  {kind}: {count}" for kind, count in sorted(by_port.items()) if count]
    body = "\n".join(text) + "\n"
    print(body, end="", flush=True)
    with open(os.path.join(work, "counts.txt"), "w") as handle:
        handle.write(body)
    flat = {"window": result["window"], "edges_bp": result["edges_bp"], "edges_backend": result["edges_backend"],
            "checked": result["checked"],
            "counts": [{"macro": m, "port": k, **c} for (m, k), c in sorted(result["counts"].items())],
            "rows": [{"level": a, "group": b, "name": c, **row} for (a, b, c), row in sorted(rows.items())]}
    with open(os.path.join(work, "counts.json"), "w") as handle:
        json.dump(flat, handle, indent=1)
    return rows


def monitor_binary(src, work):
    ensure_src(src)
    os.makedirs(work, exist_ok=True)
    monitor = os.path.join(work, "sram_monitor.sv")
    text = monitor_source()
    if not os.path.isfile(monitor) or open(monitor).read() != text:
        with open(monitor, "w") as handle:
            handle.write(text)
    progress(f"monitor source {monitor}")
    return build(src, work, TOP, [monitor])


def compare_trace(work, reference, name):
    mine, theirs = os.path.join(work, name), os.path.join(reference, name)
    if not os.path.isfile(theirs):
        raise RunError(f"no reference trace {theirs}")
    if not filecmp.cmp(mine, theirs, shallow=False):
        with open(mine) as a, open(theirs) as b:
            for number, (x, y) in enumerate(zip(a, b), 1):
                if x != y:
                    raise RunError(f"{name}: the tile's outputs differ from {reference} at line {number}: "
                                   f"{x.strip()[:120]} / {y.strip()[:120]}")
        raise RunError(f"{name}: the output traces differ in length")
    with open(mine) as handle:
        cycles = sum(1 for _ in handle)
    progress(f"{name}: the tile's outputs equal {reference}'s in all {cycles} core cycles")


def measure(src, work, reference=None):
    binary = monitor_binary(src, work)

    first = os.path.join(work, "workload.log")
    progress(f"run 1: {' '.join(WORKLOAD)} for the bench verdict and the window (log {first})")
    started = time.time()
    status = run_logged([binary, *WORKLOAD, f"+out_trace={os.path.join(work, 'workload.trace')}"], first)
    with open(first, errors="replace") as handle:
        passed, figures = bench_verdict(handle.read())
    progress(f"run 1 ended in {time.time() - started:.0f} s, status {status}, {'BENCH PASS' if passed else 'no BENCH PASS'}")
    if status != 0 or not passed:
        print(tail(first), end="", flush=True)
        raise RunError(f"the bench fails on {src} (status {status})")
    if "busy_start_ns" not in figures or "busy_end_ns" not in figures:
        raise RunError("the bench printed no busy window")
    start, end = figures["busy_start_ns"], figures["busy_end_ns"]
    progress(f"busy window {start:.0f} ns to {end:.0f} ns")

    second = os.path.join(work, "workload_counts.log")
    progress(f"run 2: the same run with the monitor counting the window (log {second})")
    started = time.time()
    status = run_logged([binary, *WORKLOAD, f"+sram_start_ns={start:.0f}", f"+sram_end_ns={end:.0f}"], second)
    progress(f"run 2 ended in {time.time() - started:.0f} s, status {status}")
    with open(second, errors="replace") as handle:
        text = handle.read()
    if status != 0:
        print(tail(second), end="", flush=True)
        raise RunError(f"the counting run ended with status {status}")
    result = parse_counts(text)
    if result["figures"].get("busy_start_ns") != start or result["figures"].get("busy_end_ns") != end:
        raise RunError("the counting run's window differs from the first run's")
    rows = report(result, work)
    if reference:
        compare_trace(work, reference, "workload.trace")
    return rows


def trace_runs(src, work, runs, reference=None):
    binary = monitor_binary(src, work)
    failed = 0
    for plusargs in runs:
        name = re.sub(r"[^A-Za-z0-9_.=-]+", "_", plusargs.strip())
        log = os.path.join(work, f"trace_{name}.log")
        trace = f"trace_{name}.trace"
        started = time.time()
        status = run_logged([binary, *plusargs.split(), f"+out_trace={os.path.join(work, trace)}"], log)
        with open(log, errors="replace") as handle:
            passed, _ = bench_verdict(handle.read())
        verdict = "PASS" if status == 0 and passed else "FAIL"
        failed += verdict != "PASS"
        progress(f"traced run {plusargs}: {verdict} in {time.time() - started:.1f} s (log {log})")
        if reference:
            compare_trace(work, reference, trace)
    return failed


def bench_runs(src, work, runs):
    os.makedirs(work, exist_ok=True)
    binary = build(src, work, "ufd_tile_tb", [])
    failed = 0
    for plusargs in runs:
        name = re.sub(r"[^A-Za-z0-9_.=-]+", "_", plusargs.strip())
        log = os.path.join(work, f"bench_{name}.log")
        started = time.time()
        status = run_logged([binary, *plusargs.split()], log)
        with open(log, errors="replace") as handle:
            passed, _ = bench_verdict(handle.read())
        verdict = "PASS" if status == 0 and passed else "FAIL"
        failed += verdict != "PASS"
        progress(f"bench {plusargs}: {verdict} in {time.time() - started:.1f} s (log {log})")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--src", default=DEFAULT_SRC, help="patched source folder (design.json, rtl/, tb/)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "sram_accesses"), help="work folder")
    parser.add_argument("--check-log", help="only parse and tabulate this counting run's log")
    parser.add_argument("--bench", action="append", help="build the plain bench on --src and run these plusargs")
    parser.add_argument("--trace", action="append", help="run these plusargs under the monitor with an output trace")
    parser.add_argument("--reference", help="work folder of a reference measurement whose output traces must match")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    try:
        if args.check_log:
            os.makedirs(work, exist_ok=True)
            with open(args.check_log, errors="replace") as handle:
                report(parse_counts(handle.read()), work)
        elif args.bench:
            failed = bench_runs(os.path.abspath(args.src), work, args.bench)
            if failed:
                raise RunError(f"{failed} bench run(s) failed")
        elif args.trace:
            failed = trace_runs(os.path.abspath(args.src), work, args.trace, args.reference)
            if failed:
                raise RunError(f"{failed} traced run(s) failed")
        else:
            measure(os.path.abspath(args.src), work, args.reference)
    except RunError as error:
        print(f"sram_accesses: FAIL: {error}", file=sys.stderr, flush=True)
        return 1
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
