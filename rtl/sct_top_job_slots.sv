// Two job slots, taken by RUN headers and released after the MERGED frame
//
// A slot is queued when its RUN header passes, runs when the sequencer takes it,
// holds its merged words once they are written, and is freed when the last beat of
// its MERGED frame is accepted. The older of the two live slots is tracked so that
// jobs start in the order of their RUN headers.
module sct_top_job_slots (
  input  logic clk,
  input  logic rst_n,

  // RUN headers
  input  logic run_push,
  input  logic [7:0] run_tag,
  input  logic [7:0] run_addr,
  input  logic [3:0] run_log_size,
  input  logic [1:0] run_log_group,
  input  logic [7:0] run_last,
  output logic available,
  output logic [1:0] held,
  output logic [1:0][7:0] first_word,
  output logic [1:0][7:0] last_word,

  // round sequencer
  output logic job_ready,
  output logic job_slot,
  output logic [7:0] job_tag,
  output logic [7:0] job_addr,
  output logic [3:0] job_log_size,
  output logic [1:0] job_log_group,
  input  logic job_start,
  input  logic job_merged,
  output logic merged_pending,

  // link output
  input  logic release_valid,
  input  logic release_slot
);

  typedef enum logic [1:0] {
    FREE,
    QUEUED,
    RUNNING,
    MERGED
  } slot_state_t;

  slot_state_t [1:0] state;
  logic [1:0][7:0] tag;
  logic [1:0][3:0] log_size;
  logic [1:0][1:0] log_group;
  logic oldest;
  logic running;
  logic free_slot;

  assign free_slot = state[0] == FREE ? 1'b0 : 1'b1;
  assign available = state[0] == FREE || state[1] == FREE;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      held[s] = state[s] != FREE;
    end
  end

  // next job in RUN order
  assign job_slot = state[oldest] == QUEUED ? oldest : !oldest;
  assign job_ready = state[job_slot] == QUEUED;
  assign job_tag = tag[job_slot];
  assign job_addr = first_word[job_slot];
  assign job_log_size = log_size[job_slot];
  assign job_log_group = log_group[job_slot];

  assign merged_pending = state[0] == MERGED || state[1] == MERGED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {FREE, FREE};
      oldest <= 1'b0;
      running <= 1'b0;
    end else begin
      if (run_push) begin
        state[free_slot] <= QUEUED;
      end
      if (job_start) begin
        state[job_slot] <= RUNNING;
        running <= job_slot;
      end
      if (job_merged) begin
        state[running] <= MERGED;
      end
      if (release_valid) begin
        state[release_slot] <= FREE;
      end

      if (run_push && !held[!free_slot]) begin
        oldest <= free_slot;
      end else if (release_valid && release_slot == oldest) begin
        oldest <= !oldest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_push) begin
      tag[free_slot] <= run_tag;
      first_word[free_slot] <= run_addr;
      last_word[free_slot] <= run_last;
      log_size[free_slot] <= run_log_size;
      log_group[free_slot] <= run_log_group;
    end
  end

endmodule
