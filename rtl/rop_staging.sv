module rop_staging (
  input  logic         clk,
  input  logic         response_write,
  input  logic [5:0]   response_entry,
  input  logic [255:0] response_data,
  input  logic         beat_write,
  input  logic [5:0]   beat_entry,
  input  logic [255:0] beat_data,
  input  logic         read,
  input  logic [5:0]   read_entry,
  output logic [255:0] read_data
);

  logic         enable;
  logic         write;
  logic [5:0]   entry;
  logic [255:0] write_data;

  // one access a cycle, arbitrated by the port
  assign enable = response_write | beat_write | read;
  assign write = response_write | beat_write;
  assign entry = response_write ? response_entry : beat_write ? beat_entry : read_entry;
  assign write_data = response_write ? response_data : beat_data;

  rop_sram_1rw u_sram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(entry),
    .write_data(write_data),
    .read_data(read_data)
  );

  assert property (@(posedge clk) !(response_write && beat_write) && !(write && read));

endmodule
