module mlse_bank_pair (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_enable,
  input  logic        read_set,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic        write_set,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data,

  output logic [47:0] read_word
);

  // command registers
  logic        read_enable_q;
  logic        read_set_q;
  logic [7:0]  read_address_q;
  logic        write_enable_q;
  logic        write_set_q;
  logic [7:0]  write_address_q;
  logic [47:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q   <= 1'b0;
      read_set_q      <= 1'b0;
      read_address_q  <= '0;
      write_enable_q  <= 1'b0;
      write_set_q     <= 1'b0;
      write_address_q <= '0;
    end else begin
      read_enable_q   <= read_enable;
      read_set_q      <= read_set;
      read_address_q  <= read_address;
      write_enable_q  <= write_enable;
      write_set_q     <= write_set;
      write_address_q <= write_address;
    end
  end

  always_ff @(posedge clk) begin
    write_data_q <= write_data;
  end

  // banks
  logic        read_a;
  logic        read_b;
  logic        write_a;
  logic        write_b;
  logic [47:0] data_a;
  logic [47:0] data_b;

  assign read_a  = read_enable_q & ~read_set_q;
  assign read_b  = read_enable_q & read_set_q;
  assign write_a = write_enable_q & ~write_set_q;
  assign write_b = write_enable_q & write_set_q;

  mlse_sram_256x48 u_bank_a (
    .clk        (clk),
    .enable     (read_a | write_a),
    .write      (write_a),
    .address    (write_a ? write_address_q : read_address_q),
    .write_data (write_data_q),
    .read_data  (data_a)
  );

  mlse_sram_256x48 u_bank_b (
    .clk        (clk),
    .enable     (read_b | write_b),
    .write      (write_b),
    .address    (write_b ? write_address_q : read_address_q),
    .write_data (write_data_q),
    .read_data  (data_b)
  );

  // capture
  // A macro holds its output until its next read, so the capture register
  // follows the set of the last read every cycle and needs no enable.
  logic        last_set_q;
  logic [47:0] read_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_set_q <= 1'b0;
    end else if (read_enable_q) begin
      last_set_q <= read_set_q;
    end
  end

  always_ff @(posedge clk) begin
    read_word_q <= last_set_q ? data_b : data_a;
  end

  assign read_word = read_word_q;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      bank_read_write_apart: assert (!(read_enable_q && write_enable_q && read_set_q == write_set_q));
    end
  end

endmodule
