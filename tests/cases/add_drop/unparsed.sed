# a record cut short after the strobe of the first carrier
/^record strobe 0 2000 /a\
record output 0 2003
