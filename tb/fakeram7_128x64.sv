// Behavioural model of the kit's 128 x 64 SRAM: registered read, write keeps rd_out

// Clock edges of the SRAMs by bank, which the top-level testbench reads
package fakeram7_128x64_clock;
  longint unsigned bank_edges [0:7];
  longint unsigned stray_edges = 0;

  // Bank number from the instance path, which holds u_bank0 to u_bank7 in the
  // RTL and, escaped or prefixed, in every netlist; -1 when no bank is named
  function automatic int bank_of(input string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank" && path[i + 6] >= "0" && path[i + 6] <= "7") begin
        return int'(path[i + 6]) - int'("0");
      end
    end
    return -1;
  endfunction
endpackage

module fakeram7_128x64 (
   output reg [63:0] rd_out,
   input [6:0] addr_in,
   input we_in,
   input [63:0] wd_in,
   input clk,
   input ce_in
);

  import fakeram7_128x64_clock::bank_edges;
  import fakeram7_128x64_clock::stray_edges;

  reg [63:0] memory [0:127];
  int bank;

  initial bank = fakeram7_128x64_clock::bank_of($sformatf("%m"));

  always @(posedge clk) begin
    if (bank >= 0) begin
      bank_edges[bank] = bank_edges[bank] + 1;
    end else begin
      stray_edges = stray_edges + 1;
    end

    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
