net9132
