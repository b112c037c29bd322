`timescale 1ns/1ps

// GEM stream driver for the testbench
module ces_gem_source (
  input  wire        core_clk,
  output reg         gem_valid,
  input  wire        gem_ready,
  output reg  [31:0] gem_data,
  output reg  [11:0] gem_port_id,
  output reg         gem_sof,
  output reg         gem_eof,
  output reg         gem_err
);

  // A fragment of words words on port_id. Word 0 is the control word, word 1
  // the timestamp, the rest payload {circuit, 4'h5, tag}. bad_word carries
  // gem_err and eof_word gem_eof (-2 for none). A raw entry sends data alone,
  // with its flags; a gap entry offers nothing for gap cycles.
  typedef struct {
    integer      kind;
    integer      circuit;
    integer      words;
    logic [31:0] control;
    logic [31:0] ts;
    logic [11:0] port_id;
    integer      bad_word;
    integer      eof_word;
    logic        sof;
  } fragment_t;

  localparam integer K_FRAGMENT = 0;
  localparam integer K_RAW = 1;
  localparam integer K_GAP = 2;

  fragment_t queue [$];
  integer word_index;
  integer queued_words;
  integer tag [0:15];

  longint taken;
  longint ready_low_cycles;
  longint cycles;
  reg     counting;

  initial begin
    gem_valid = 0;
    gem_data = 0;
    gem_port_id = 0;
    gem_sof = 0;
    gem_eof = 0;
    gem_err = 0;
    taken = 0;
    ready_low_cycles = 0;
    cycles = 0;
    counting = 0;
    word_index = 0;
    queued_words = 0;
    for (int c = 0; c < 16; c++)
      tag[c] = 0;
  end

  function automatic integer depth();
    return queued_words;
  endfunction

  task automatic push_fragment(input integer circuit, input integer words, input [31:0] control,
                               input [31:0] ts, input [11:0] port_id, input integer bad_word,
                               input integer eof_word);
    fragment_t f;
    f.kind = K_FRAGMENT;
    f.circuit = circuit;
    f.words = words;
    f.control = control;
    f.ts = ts;
    f.port_id = port_id;
    f.bad_word = bad_word;
    f.eof_word = eof_word;
    f.sof = 1;
    queue.push_back(f);
    queued_words = queued_words + words;
  endtask

  task automatic push(input logic [31:0] data, input logic [11:0] port_id,
                      input logic sof, input logic eof, input logic err);
    fragment_t f;
    f.kind = K_RAW;
    f.circuit = 0;
    f.words = 1;
    f.control = data;
    f.ts = 0;
    f.port_id = port_id;
    f.bad_word = err ? 0 : -1;
    f.eof_word = eof ? 0 : -2;
    f.sof = sof;
    queue.push_back(f);
    queued_words = queued_words + 1;
  endtask

  function automatic [31:0] word_of(input fragment_t f, input integer i);
    if (f.kind == K_RAW || i == 0)
      return f.control;
    else if (i == 1)
      return f.ts;
    else
      return {f.circuit[3:0], 4'h5, tag[f.circuit][23:0]};
  endfunction

  task automatic drive_head();
    fragment_t f;
    while (queue.size() > 0 && queue[0].kind == K_GAP && queue[0].words == 0)
      void'(queue.pop_front());
    if (queue.size() > 0 && queue[0].kind != K_GAP) begin
      f = queue[0];
      gem_valid <= 1;
      gem_data <= word_of(f, word_index);
      gem_port_id <= f.port_id;
      gem_sof <= (word_index == 0) && f.sof;
      gem_eof <= (word_index == f.eof_word);
      gem_err <= (word_index == f.bad_word);
    end else begin
      gem_valid <= 0;
      gem_sof <= 0;
      gem_eof <= 0;
      gem_err <= 0;
    end
  endtask

  always @(posedge core_clk) begin
    if (counting) begin
      cycles <= cycles + 1;
      if (gem_valid && !gem_ready)
        ready_low_cycles <= ready_low_cycles + 1;
    end
    if (gem_valid && gem_ready) begin
      ces_tb.model.gem_word(gem_data, gem_port_id, gem_sof, gem_eof, gem_err);
      if (counting)
        taken <= taken + 1;
      if (queue[0].kind == K_FRAGMENT && word_index >= 2)
        tag[queue[0].circuit] = tag[queue[0].circuit] + 1;
      word_index = word_index + 1;
      queued_words = queued_words - 1;
      if (word_index >= queue[0].words) begin
        void'(queue.pop_front());
        word_index = 0;
      end
    end else if (!gem_valid && queue.size() > 0 && queue[0].kind == K_GAP) begin
      queue[0].words = queue[0].words - 1;
      if (queue[0].words <= 0)
        void'(queue.pop_front());
    end
    drive_head();
  end

endmodule
