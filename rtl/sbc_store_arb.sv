// Issue choice at the queue heads: merge returns, then the store-in head, and loads on the scatter
//
// A head only leaves its queue when everything down its path is free in the cycles it will need it, so
// nothing waits inside the pipeline. Every merge return in the buffer has its pending entry, since one
// without is discarded as it arrives. A merge return takes a store-out credit for its merged write before
// the store-in head counts what is left, and a new store or merge read takes one only while two or more
// are held, which keeps the last credit for merged writes. Merge returns win the scatter over loads, and a
// merged write owns the classify input in its cycle there.
module sbc_store_arb (
  // store-in head
  input  logic       store_valid,
  input  logic       store_config,
  input  logic       store_out,
  input  logic       store_wait,
  input  logic       config_hold,
  input  logic       classify_busy,
  output logic       store_pop,
  output logic       store_issue,
  output logic       divert,

  // merge-return head
  input  logic       merge_valid,
  output logic       merge_issue,
  output logic       merge_pop,

  // load-return head
  input  logic       load_valid,
  output logic       load_issue,

  // credits
  input  logic       store_held_one,
  input  logic       store_held_two,
  input  logic       store_held_three,
  input  logic       load_held_one,
  output logic [1:0] store_take,
  output logic [1:0] load_take
);

  // merge returns
  assign merge_issue = merge_valid & store_held_one;
  assign merge_pop = merge_issue;

  // store-in head
  // A configuration beat is diverted during the fence as well; only stores are held back by it.
  logic store_credit;
  logic store_go;

  assign store_credit = merge_issue ? store_held_three : store_held_two;
  assign store_go = store_valid & ~store_config & ~store_wait & ~config_hold;
  assign store_issue = store_go & store_out & ~classify_busy & store_credit;
  assign divert = store_valid & store_config;
  assign store_pop = divert | store_issue | (store_go & ~store_out);

  // loads
  assign load_issue = load_valid & load_held_one & ~merge_issue;

  // credit use
  assign store_take = {1'b0, merge_issue} + {1'b0, store_issue};
  assign load_take = {1'b0, load_issue};

endmodule
