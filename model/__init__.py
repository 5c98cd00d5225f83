# Reference model of the Pewter-NTT engine
