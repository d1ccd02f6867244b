// Manifest check case: a view of the block
module block;
endmodule
