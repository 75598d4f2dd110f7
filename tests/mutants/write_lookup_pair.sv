// Write intake and hazard tracker of the design beside those of a changed intake, on shared inputs.
`include "fmt_sizes.svh"

module write_lookup_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_raw,
  input  logic         test_enable,

  // buffer-manager write port
  input  logic         bm_wr_valid,
  input  logic [63:0]  bm_wr_data,
  input  logic [47:0]  bm_wr_lba,
  input  logic         intake_open,
  input  logic         bank_available,

  // band-cache port
  input  logic         bc_push,
  input  logic [47:0]  bc_start_lba,
  input  logic [7:0]   bc_count,
  input  logic         bc_retire,

  // every output of the unit, one copy each
  output logic [192:0] design_ports,
  output logic [192:0] mutant_ports,

  // relations between the two copies' registers, for the induction
  output logic         hidden_equal,
  output logic         transport_equal,
  output logic         entries_equal,
  output logic         stage_equal,
  output logic         hit_equal,
  output logic         load_gates_equal
);

  localparam int HAZARD_ENTRIES = `FMT_HAZARD_ENTRIES;

  // DESIGN
  logic [47:0] design_lookup_lba;
  logic        design_lookup_load;
  logic [47:0] design_lookup_load_lba;
  logic        design_lookup_hit;

  fmt_wr_ingress u_design_ingress (
    .clk                (clk),
    .test_enable        (test_enable),
    .rst_n              (rst_n),
    .bm_wr_valid        (bm_wr_valid),
    .bm_wr_ready        (design_ports[0]),
    .bm_wr_data         (bm_wr_data),
    .bm_wr_lba          (bm_wr_lba),
    .intake_open        (intake_open),
    .bank_available     (bank_available),
    .lookup_lba         (design_lookup_lba),
    .lookup_load        (design_lookup_load),
    .lookup_load_lba    (design_lookup_load_lba),
    .lookup_hit         (design_lookup_hit),
    .word_valid         (design_ports[1]),
    .word_first         (design_ports[2]),
    .word_index         (design_ports[11:3]),
    .word_data          (design_ports[75:12]),
    .sector_lba         (design_ports[123:76]),
    .sector_write_count (design_ports[155:124]),
    .sector_busy        (design_ports[156]),
    .stat_hazard_stall  (design_ports[157]),
    .stat_write_count   (design_ports[189:158])
  );

  fmt_hazard #(
    .HAZARD_ENTRIES (HAZARD_ENTRIES)
  ) u_design_hazard (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_raw        (rst_n_raw),
    .test_enable      (test_enable),
    .bc_push          (bc_push),
    .bc_start_lba     (bc_start_lba),
    .bc_count         (bc_count),
    .bc_retire        (bc_retire),
    .bc_full          (design_ports[190]),
    .lookup_lba       (design_lookup_lba),
    .lookup_load      (design_lookup_load),
    .lookup_load_lba  (design_lookup_load_lba),
    .lookup_hit       (design_lookup_hit),
    .ev_retire_empty  (design_ports[191]),
    .ev_push_overflow (design_ports[192])
  );

  // MUTANT
  logic [47:0] mutant_lookup_lba;
  logic        mutant_lookup_load;
  logic [47:0] mutant_lookup_load_lba;
  logic        mutant_lookup_hit;

  fmt_wr_ingress_mutant u_mutant_ingress (
    .clk                (clk),
    .test_enable        (test_enable),
    .rst_n              (rst_n),
    .bm_wr_valid        (bm_wr_valid),
    .bm_wr_ready        (mutant_ports[0]),
    .bm_wr_data         (bm_wr_data),
    .bm_wr_lba          (bm_wr_lba),
    .intake_open        (intake_open),
    .bank_available     (bank_available),
    .lookup_lba         (mutant_lookup_lba),
    .lookup_load        (mutant_lookup_load),
    .lookup_load_lba    (mutant_lookup_load_lba),
    .lookup_hit         (mutant_lookup_hit),
    .word_valid         (mutant_ports[1]),
    .word_first         (mutant_ports[2]),
    .word_index         (mutant_ports[11:3]),
    .word_data          (mutant_ports[75:12]),
    .sector_lba         (mutant_ports[123:76]),
    .sector_write_count (mutant_ports[155:124]),
    .sector_busy        (mutant_ports[156]),
    .stat_hazard_stall  (mutant_ports[157]),
    .stat_write_count   (mutant_ports[189:158])
  );

  fmt_hazard #(
    .HAZARD_ENTRIES (HAZARD_ENTRIES)
  ) u_mutant_hazard (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_raw        (rst_n_raw),
    .test_enable      (test_enable),
    .bc_push          (bc_push),
    .bc_start_lba     (bc_start_lba),
    .bc_count         (bc_count),
    .bc_retire        (bc_retire),
    .bc_full          (mutant_ports[190]),
    .lookup_lba       (mutant_lookup_lba),
    .lookup_load      (mutant_lookup_load),
    .lookup_load_lba  (mutant_lookup_load_lba),
    .lookup_hit       (mutant_lookup_hit),
    .ev_retire_empty  (mutant_ports[191]),
    .ev_push_overflow (mutant_ports[192])
  );

  // INVARIANTS
  // What keeps the copies' outputs equal, read across the hierarchy. Registers
  // that no reset sets are equal once loaded, and the second LBA stage with its
  // group copies and group hits once the sector's first word has been taken.
  assign hidden_equal = (u_design_ingress.valid_pin == u_mutant_ingress.valid_pin)
                     && (u_design_ingress.ready_offered == u_mutant_ingress.ready_offered)
                     && (u_design_ingress.word_count == u_mutant_ingress.word_count)
                     && (u_design_ingress.lookup_started == u_mutant_ingress.lookup_started)
                     && (u_design_ingress.lookup_armed == u_mutant_ingress.lookup_armed)
                     && (u_design_ingress.lookup_passed == u_mutant_ingress.lookup_passed)
                     && (u_design_ingress.u_word_count_gate.u_gate.enable_latched
                         == u_mutant_ingress.u_word_count_gate.u_gate.enable_latched)
                     && (u_design_hazard.push_pin == u_mutant_hazard.push_pin)
                     && (u_design_hazard.retire_pin == u_mutant_hazard.retire_pin)
                     && (u_design_hazard.start_pin == u_mutant_hazard.start_pin)
                     && (u_design_hazard.count_pin == u_mutant_hazard.count_pin)
                     && (u_design_hazard.push_transport == u_mutant_hazard.push_transport)
                     && (u_design_hazard.retire_transport == u_mutant_hazard.retire_transport)
                     && (u_design_hazard.head == u_mutant_hazard.head)
                     && (u_design_hazard.tail == u_mutant_hazard.tail)
                     && (u_design_hazard.occupied == u_mutant_hazard.occupied)
                     && (u_design_hazard.entry_valid == u_mutant_hazard.entry_valid)
                     && (u_design_hazard.released == u_mutant_hazard.released)
                     && (u_design_hazard.u_transport_gate.u_gate.enable_latched
                         == u_mutant_hazard.u_transport_gate.u_gate.enable_latched)
                     && (u_design_hazard.u_head_gate.u_gate.enable_latched
                         == u_mutant_hazard.u_head_gate.u_gate.enable_latched)
                     && (u_design_hazard.u_tail_gate.u_gate.enable_latched
                         == u_mutant_hazard.u_tail_gate.u_gate.enable_latched)
                     && (u_design_hazard.u_occupied_gate.u_gate.enable_latched
                         == u_mutant_hazard.u_occupied_gate.u_gate.enable_latched);

  assign transport_equal = !u_design_hazard.push_transport
                        || ((u_design_hazard.start_transport == u_mutant_hazard.start_transport)
                            && (u_design_hazard.end_transport == u_mutant_hazard.end_transport));

  // a table entry once written, with its gate
  logic [HAZARD_ENTRIES-1:0] entry_equal;

  for (genvar entry = 0; entry < HAZARD_ENTRIES; entry++) begin : g_entry
    assign entry_equal[entry] = (u_design_hazard.g_entry[entry].u_gate.u_gate.enable_latched
                                 == u_mutant_hazard.g_entry[entry].u_gate.u_gate.enable_latched)
                             && (!u_design_hazard.entry_valid[entry]
                                 || ((u_design_hazard.g_entry[entry].entry_start
                                      == u_mutant_hazard.g_entry[entry].entry_start)
                                     && (u_design_hazard.g_entry[entry].entry_end
                                         == u_mutant_hazard.g_entry[entry].entry_end)));
  end

  assign entries_equal = &entry_equal;

  // the stage and its copies differ only while no first word has been taken
  logic intake_idle;

  assign intake_idle = !u_design_ingress.lookup_started
                    && !u_design_ingress.lookup_armed
                    && !u_design_ingress.lookup_passed
                    && (u_design_ingress.word_count == '0);

  assign stage_equal = intake_idle
                    || ((design_lookup_lba == mutant_lookup_lba)
                        && (u_design_hazard.group_lba == u_mutant_hazard.group_lba));

  assign hit_equal = !u_design_ingress.lookup_armed
                  || (u_design_hazard.group_hit == u_mutant_hazard.group_hit);

  // the two load gates differ only while the reset is held
  assign load_gates_equal = !rst_n
                         || ((u_design_ingress.u_sector_gate.u_gate.enable_latched
                              == u_mutant_ingress.u_sector_gate.u_gate.enable_latched)
                             && (u_design_hazard.u_copy_gate.u_gate.enable_latched
                                 == u_mutant_hazard.u_copy_gate.u_gate.enable_latched));

endmodule
