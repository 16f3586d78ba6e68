// SRAM macro model for the cost-store proof

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  // The proof script joins this wire to the miter's tracked address in
  // every macro after flattening. Only the word at that address is kept,
  // and reads of any other address return free data.
  wire [8:0] tracked_address;
  reg  [31:0] tracked_word;

  // latch both ports at the rising edge
  reg        select0 = 1'b0;
  reg        write0 = 1'b0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1 = 1'b0;
  reg [8:0]  address1;

  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  wire collision = select1 && select0 && write0 && address1 == address0;

  // write port 0 in the low phase
  always @(negedge clk0) begin
    if (select0 && write0 && address0 == tracked_address) begin
      if (mask0[0]) tracked_word[7:0] <= data0[7:0];
      if (mask0[1]) tracked_word[15:8] <= data0[15:8];
      if (mask0[2]) tracked_word[23:16] <= data0[23:16];
      if (mask0[3]) tracked_word[31:24] <= data0[31:24];
    end
  end

  // Read port 1 in the low phase. A deselected port, a collision and an
  // untracked address give free data, where the bench model gives unknown
  // data or a word that the proof does not keep.
  wire [31:0] free_word = $anyseq;

  always @(negedge clk1) begin
    if (select1 && !collision && address1 == tracked_address)
      dout1 <= tracked_word;
    else
      dout1 <= free_word;
  end

  // port 0 never reads
  always @* begin
    dout0 = free_word;
  end

  // never read and write one address at one edge
  always @* begin
    assert (!collision);
  end

endmodule
