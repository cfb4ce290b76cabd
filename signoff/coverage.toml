# coverage exclusions, each with the reason no input reaches the code
