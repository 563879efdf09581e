# Revision 2.1 bench targets
