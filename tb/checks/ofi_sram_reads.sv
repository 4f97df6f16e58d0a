// a gated macro holds its last word through cycles without ce, so read data is
// forced to X after every edge that was not a read, as the ungated models gave it
module ofi_sram_reads #(
  parameter string RAM = ""
) (
  input logic clk,
  input logic ce,
  input logic we
);

  logic read;

  always_ff @(posedge clk) begin
    read <= ce && !we;
  end

  // The module name resolves upward to the wrapper that holds this instance.
  // Force and release follow the update of read, after every register of the
  // edge has taken rdata.
  case (RAM)
    "ofi_ram_128x64": begin : g_128x64
      always @(read) begin
        if (read === 1'b1) release ofi_ram_128x64.rdata;
        else force ofi_ram_128x64.rdata = 'x;
      end
    end
    "ofi_ram_256x128": begin : g_256x128
      always @(read) begin
        if (read === 1'b1) release ofi_ram_256x128.rdata;
        else force ofi_ram_256x128.rdata = 'x;
      end
    end
    "ofi_ram_256x32": begin : g_256x32
      always @(read) begin
        if (read === 1'b1) release ofi_ram_256x32.rdata;
        else force ofi_ram_256x32.rdata = 'x;
      end
    end
    "ofi_ram_256x34": begin : g_256x34
      always @(read) begin
        if (read === 1'b1) release ofi_ram_256x34.rdata;
        else force ofi_ram_256x34.rdata = 'x;
      end
    end
    default: begin : g_unknown
      $error("ofi_sram_reads: no wrapper named %s", RAM);
    end
  endcase

endmodule

bind ofi_ram_128x64 ofi_sram_reads #(.RAM("ofi_ram_128x64")) u_sram_reads (.clk, .ce, .we);
bind ofi_ram_256x128 ofi_sram_reads #(.RAM("ofi_ram_256x128")) u_sram_reads (.clk, .ce, .we);
bind ofi_ram_256x32 ofi_sram_reads #(.RAM("ofi_ram_256x32")) u_sram_reads (.clk, .ce, .we);
bind ofi_ram_256x34 ofi_sram_reads #(.RAM("ofi_ram_256x34")) u_sram_reads (.clk, .ce, .we);
