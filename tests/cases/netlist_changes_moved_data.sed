# the data input of the first register of the BIST address counter moves to its neighbour's net
0,/\.D(_18877_)/s/\.D(_18877_)/.D(_18886_)/
