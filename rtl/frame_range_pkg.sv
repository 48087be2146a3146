// ----------------------------------------------------------------------------
// frame_range_pkg.sv : FRAME_LEN and DEC_CFG fields taken into range
// ----------------------------------------------------------------------------
// The registers hold and read back what was written. Every unit that uses
// one of these fields takes it through the function here, so that every unit
// sees the same value, as the interface specification (section 3) gives:
// NSYM 0 as 1 and above 28 as 28, NCW 0 as 1 and 5 to 7 as 4, passes 0 as 1.

package frame_range_pkg;

  function automatic logic [4:0] nsym_in_range(input logic [4:0] nsym);
    return nsym == 5'd0 ? 5'd1 : nsym > 5'd28 ? 5'd28 : nsym;
  endfunction

  function automatic logic [2:0] ncw_in_range(input logic [2:0] ncw);
    return ncw == 3'd0 ? 3'd1 : ncw > 3'd4 ? 3'd4 : ncw;
  endfunction

  function automatic logic [1:0] passes_in_range(input logic [1:0] passes);
    return passes == 2'd0 ? 2'd1 : passes;
  endfunction

endpackage
