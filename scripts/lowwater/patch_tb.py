#!/usr/bin/env python3
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parents[2]
source = root / "tb" / "iprx_tb.sv"
target = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else root / "build" / "lowwater" / "tb_lw.sv"
text = source.read_text()


def sub(old, new):
    global text
    found = text.count(old)
    if found != 1:
        sys.exit("patch_tb.py: %s: pattern found %d times, expected once: %r" % (source, found, old[:60]))
    text = text.replace(old, new)


# SDI clock offset
sub("""    real half;
    t_next = 1.7;
    #(1.7);""", """    real half;
    real sdi_ppm;
    if (!$value$plusargs("sdi_ppm=%f", sdi_ppm))
      sdi_ppm = 0.0;
    t_next = 1.7;
    #(1.7);""")
sub("""      half = 13.468 / 2.0;
      if (synth_on) begin""", """      half = 13.468 / 2.0 / (1.0 + sdi_ppm * 1.0e-6);
      if (synth_on) begin""")

# Register reads in the log
sub("""          else if (st == 0 && (v & r.mask) != r.data)
            bench::fail($sformatf("%s reads %h, expected %h under mask %h", bench::reg_name(r.addr), v, r.data, r.mask));""",
"""          else if (st == 0 && (v & r.mask) != r.data)
            bench::fail($sformatf("%s reads %h, expected %h under mask %h", bench::reg_name(r.addr), v, r.data, r.mask));
          if (r.kind != Q_WRITE && $test$plusargs("showreads"))
            $display("READ  %0d %s %0d (status %0d)", cyc, bench::reg_name(r.addr), v, st);""")

# FIFO level probes
sub("""  // TEST PLANS
  real    P; """, """  // LOW WATER PROBES
  longint lw_from;            // core cycles over which the SDI level is watched
  longint lw_to;
  int     lw_min;
  longint lw_min_cyc;
  int     lw_gu_level;        // core-side level at the last give-up
  longint lw_gu_cyc;

  initial begin
    lw_from      = -1;
    lw_to        = -1;
    lw_min       = 9999;
    lw_min_cyc   = -1;
    lw_gu_level  = -1;
    lw_gu_cyc    = -1;
  end

  always @(posedge sdi_clk)
    if (lw_from >= 0 && cyc >= lw_from && cyc < lw_to && dut.u_sdi_fifo.running === 1'b1 &&
        int'(dut.u_sdi_fifo.sdi_level) < lw_min) begin
      lw_min     = int'(dut.u_sdi_fifo.sdi_level);
      lw_min_cyc = cyc;
    end

  always @(posedge core_clk)
    if (dut.u_playout.ev_filled === 1'b1) begin
      lw_gu_level = int'(dut.fifo_level);
      lw_gu_cyc   = cyc;
      $display("NOTE  give-up at core cycle %0d, core-side FIFO level %0d, SDI-side level %0d",
               cyc, dut.fifo_level, dut.u_sdi_fifo.sdi_level);
    end

  // TEST PLANS
  real    P; """)

# Plan selection
sub("""      "cr_settle":  bench::plan_cr_settle();
      default: begin""", """      "cr_settle":  bench::plan_cr_settle();
      "lowwater":   bench::plan_lowwater();
      default: begin""")

# Sender period
# The reference model takes the offset SDI period while the sender stays at
# the rated packet rate, unless +pkt= sets it in core cycles.
sub("""    ref_model::set_periods(core_period, 13.468);
    P  = pkt_cycles;""", """    ref_model::set_periods(core_period, 13.468);
    P  = pkt_cycles;
    begin
      real sdi_ppm;
      if ($value$plusargs("sdi_ppm=%f", sdi_ppm))
        ref_model::set_periods(core_period, 13.468 / (1.0 + sdi_ppm * 1.0e-6));
      if ($value$plusargs("pkt=%f", P))
        ;
    end""")

# RESULT line
sub("""    static function void final_checks();
      longint v;""", """    static function void final_checks();
      longint v;
      if (test == "lowwater") begin
        int n_und;
        n_und = 0;
        foreach (und_c[i])
          if (und_c[i] < lw_to)
            n_und++;
        $display("RESULT lw %0d underruns_seen %0d first_underrun %0d UNDERRUNS %0d FILLED %0d give_up_cyc %0d give_up_level %0d min_sdi_level %0d at %0d",
                 sh_reg[R_LOW_WATER], n_und, und_c.size() > 0 ? und_c[0] : -1,
                 last_read.exists(R_UNDERRUNS) ? last_read[R_UNDERRUNS] : -1,
                 last_read.exists(R_FILLED) ? last_read[R_FILLED] : -1,
                 lw_gu_cyc, lw_gu_level, lw_min, lw_min_cyc);
        // Expect the underruns that were seen, so that BENCH PASS still
        // stands for every other check of the run.
        exp_underruns = und_c.size();
      end""")

# Plan
sub("""    // RING
    static function void plan_ring();""", """    // LOW WATER
    // Packet 22000 + lost is lost on both paths, with FEC off and B two
    // cycles behind A.
    static function void plan_lowwater();
      int e;
      int s0;
      int lw;
      int n;
      int dly;
      int npk;
      e  = 22;
      s0 = 22000;
      if (!$value$plusargs("lw=%d", lw))
        lw = 16;
      if (!$value$plusargs("lost=%d", n))
        n = 20;
      if (!$value$plusargs("delay=%d", dly))
        dly = 56;
      pdly_default = '{0, 2};
      plan_write(200, R_CONTROL, 'h1);
      plan_write(400, R_LOW_WATER, lw);
      if (dly != 56)
        plan_write(600, R_DELAY, dly);
      lose_both(e, s0 + n);
      npk = n + dly + 14;
      plan_stream(e, s0, 32'h2200_0000, 0, npk, real'(T0), P, 1'b0, 20000, 0);
      // SDI level window, from a few packets into playout to the reads
      lw_from = tp(dly + 3);
      lw_to   = tp(n + dly + 8);
      plan_read(lw_to, R_UNDERRUNS);
      plan_read(lw_to, R_FILLED);
      plan_counters(lw_to + 600);
      t_end = tp(npk) + 3000;
      plan_dump(t_end);
      exp_underruns = 0;
    endfunction

    // RING
    static function void plan_ring();""")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("// Generated by scripts/lowwater/patch_tb.py from tb/iprx_tb.sv.\n" + text)
print("wrote", target)
