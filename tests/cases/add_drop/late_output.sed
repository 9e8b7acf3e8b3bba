# the first output after the 10 MHz carrier's strobe (sample 5300) one clock late
/^record output 0 5[3-9][0-9][0-9] /{
    s/^\(record output [0-9]* [0-9]* [0-9]*\) 28 /\1 29 /
    t done
}
b
:done
n
b done
