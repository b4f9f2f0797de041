# Arrays are mapped to flops here, element by element, so that each flop keeps
# the name that an RTL reading gives it. Left to the synthesis script, the
# reset loops' writes are merged into wide ports first, and the flops come out
# as wider words under other names.
yosys proc -norom
memory_collect
memory_map

# State machines keep their RTL encoding for the same reason.
setattr -set fsm_encoding "\"none\"" w:*
